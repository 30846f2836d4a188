#!/usr/bin/env python3
"""Floorplan geometry"""

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def expand(patterns, ports):
    names = []
    for pattern in patterns:
        found = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
        if not found:
            sys.exit(f"floorplan: no port matches {pattern}")
        names += [name for name in found if name not in names]
    return names


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan: no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def macro_index(name):
    match = re.search(r"bank\D*?(\d+).*macro(\d+)", name)
    if not match:
        sys.exit(f"floorplan: cannot tell bank and macro of {name}")
    return 2 * int(match.group(1)) + int(match.group(2))


def engine_plan(settings, design):
    outline = settings["outline"]
    macros = settings["macros"]
    site, row = outline["site_width"], outline["row_height"]
    margin = outline["core_margin"]

    # select the tile memories and order them by logical bank
    found = [m for m in design["macros"] if m["master"] == macros["master"]]
    if len(found) != macros["count"]:
        sys.exit(f"floorplan: {len(found)} {macros['master']} found, {macros['count']} planned")
    found.sort(key=lambda m: macro_index(m["name"]))
    width, height = found[0]["width"], found[0]["height"]

    # take the outline frozen with the RTL, and see that the macros fit it
    die_width, die_height = outline["width"], outline["height"]
    core_width = snap_down(die_width - 2 * margin, site)
    core_height = snap_down(die_height - 2 * margin, row)
    macro_area = sum(m["width"] * m["height"] for m in found)
    cell_area = design["cell_area"]
    least_width = macros["columns"] * width + macros["pin_channel"] + macros["back_gap"] + 20.0
    if core_width < least_width:
        sys.exit(f"floorplan: a core of {core_width:.2f} um is narrower than the {least_width:.2f} um that the macros need")
    core = (margin, margin, margin + core_width, margin + core_height)

    # stack pitch on a multiple of rows and M4 tracks, so that pins sit on tracks
    grid = 2.16
    pitch = snap_up(height + macros["stack_gap"], grid)
    stack = (macros["per_column"] - 1) * pitch + height
    if stack > core_height:
        sys.exit(f"floorplan: a column of {stack:.2f} um does not fit {core_height:.2f} um")
    y0 = core[1] + snap_down((core_height - stack) / 2, grid)
    column_x = [core[0]]
    column_x.append(column_x[0] + width + macros["pin_channel"])
    column_x.append(column_x[1] + width + macros["back_gap"])

    places = []
    for index, macro in enumerate(found):
        column, level = divmod(index, macros["per_column"])
        places.append((macro["name"], column_x[column], y0 + level * pitch, macros["orientations"][column]))

    used = cell_area / (core_width * core_height - macro_area)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    print(f"floorplan: cell area {cell_area:.1f} um2, macros {macro_area:.1f} um2, starting utilization {100 * used:.1f}%")

    # pins on the east edge: the port group at its north end, the clock at its middle
    pins = settings["pins"]
    ports = design["ports"]
    top = die_height - margin
    regions = [(expand(pins["group"], ports), f"right:{top - pins['group_length']:.3f}-{top:.3f}")]
    low, high = pins["test_span"]
    regions.append((expand(pins["test"], ports), f"right:{low:.3f}-{high:.3f}"))
    fixed = [(pins["clock"], pins["clock_layer"], die_width, die_height / 2)]

    channel = (column_x[0] + width, core[1], column_x[1], core[3])
    return dict(die=(0.0, 0.0, die_width, die_height), core=core, places=places, regions=regions, fixed=fixed,
                utilization=used, channel=channel)


def top_plan(settings, design, engine_lef):
    outline = settings["outline"]
    engines = settings["engines"]
    strip = settings["strip"]
    site, row = outline["site_width"], outline["row_height"]
    margin = outline["core_margin"]

    # engines on either side of the strip, mirrored so that their pins face it
    width, height = lef_size(engine_lef, engines["master"])
    band, channel = engines["south_band"], engines["channel"]
    die_width, die_height = outline["width"], outline["height"]
    south = snap_up(band, 2 * row)
    north = snap_up(south + height + channel, 2 * row)
    if north + height + margin > die_height + 1e-6:
        sys.exit(f"floorplan: the engines reach {north + height + margin:.2f} um, over the die's {die_height:.2f} um")
    west = margin
    east = snap_down(die_width - margin - width, site)
    if east - west - width < strip["least_width"] - 1e-6:
        sys.exit(f"floorplan: a strip of {east - west - width:.2f} um is narrower than {strip['least_width']} um")
    corners = [(west, south), (west, north), (east, south), (east, north)]
    places = []
    for name, (x, y), orient in zip(engines["instances"], corners, engines["orientations"]):
        instance = [m for m in design["macros"] if m["name"] == name or m["name"].endswith("." + name)]
        if len(instance) != 1:
            sys.exit(f"floorplan: no single instance {name}")
        places.append((instance[0]["name"], x, y, orient))

    # shared macros: prefetch north of the centre zone, staging south of it
    centre = south + height + channel / 2
    left, right = west + width + strip["margin"], east - strip["margin"]
    for kind, side in (("prefetch", "north"), ("staging", "south")):
        group = strip[kind]
        found = sorted((m for m in design["macros"] if m["master"] == group["master"]), key=lambda m: m["name"])
        if len(found) != group["count"]:
            sys.exit(f"floorplan: {len(found)} {group['master']} found, {group['count']} planned")
        span = sum(m["width"] for m in found) + group["gap"] * (len(found) - 1)
        x = left + snap_down((right - left - span) / 2, site)
        for macro, orient in zip(found, group["orientations"] * len(found)):
            if side == "north":
                y = snap_up(centre + strip["centre_zone"] / 2, 2.16)
            else:
                y = snap_down(centre - strip["centre_zone"] / 2 - macro["height"], 2.16)
            places.append((macro["name"], x, y, orient))
            x += macro["width"] + group["gap"]

    core = (margin, margin, snap_down(die_width - margin, site), snap_down(die_height - margin, row))

    # pin regions by interface
    pins = settings["pins"]
    ports = design["ports"]
    regions = [
        (expand(pins["north"], ports), f"top:{left:.3f}-{right:.3f}"),
        (expand(pins["west"], ports), f"left:{south + height + 1.0:.3f}-{north - 1.0:.3f}"),
        (expand(pins["south"], ports), f"bottom:{left:.3f}-{right:.3f}"),
    ]
    fixed = [(pins["clock"], pins["clock_layer"], 0.0, south / 2)]
    cell_area = design["cell_area"]
    macro_area = sum(m["width"] * m["height"] for m in design["macros"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = cell_area / (core_area - macro_area)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, engines {width:.3f} x {height:.3f} um")
    print(f"floorplan: cell area {cell_area:.1f} um2, starting utilization {100 * used:.1f}% of the free core")
    return dict(die=(0.0, 0.0, die_width, die_height), core=core, places=places, regions=regions, fixed=fixed, utilization=used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--design", required=True, help="cell area, macros and ports, as JSON")
    parser.add_argument("--engine-lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    with open(args.design) as handle:
        design = json.load(handle)

    if "engines" in settings:
        plan = top_plan(settings, design, args.engine_lef)
    else:
        plan = engine_plan(settings, design)

    lines = [
        "# Generated by flow/common/floorplan.py from " + args.settings,
        f"set plan_die {tcl_list(f'{v:.3f}' for v in plan['die'])}",
        f"set plan_core {tcl_list(f'{v:.3f}' for v in plan['core'])}",
        f"set plan_utilization {plan['utilization']:.4f}",
        "set plan_places {",
    ]
    lines += [f"  {{{{{name}}} {x:.3f} {y:.3f} {orient}}}" for name, x, y, orient in plan["places"]]
    lines.append("}")
    lines.append("set plan_regions {")
    for names, region in plan["regions"]:
        lines.append(f"  {{{region} {{{' '.join('{' + n + '}' for n in names)}}}}}")
    lines.append("}")
    for section, values in settings.items():
        if not isinstance(values, dict):
            continue
        for key, value in values.items():
            if isinstance(value, list):
                value = tcl_list("{" + str(item) + "}" for item in value)
            elif isinstance(value, bool):
                value = "{" + str(int(value)) + "}"
            else:
                value = "{" + str(value) + "}"
            lines.append(f"set cfg({section}.{key}) {value}")
    if "channel" in plan:
        lines.append(f"set plan_channel {tcl_list(f'{v:.3f}' for v in plan['channel'])}")
    lines.append("set plan_fixed_pins {")
    lines += [f"  {{{{{name}}} {layer} {x:.3f} {y:.3f}}}" for name, layer, x, y in plan["fixed"]]
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()

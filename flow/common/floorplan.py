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


def bank_channels(design, macros):
    """Count the nets that leave each bank's channel, from the netlist's connections"""
    nets = design.get("nets")
    if nets is None:
        sys.exit("floorplan: no net connections in the design summary")
    pattern = re.compile(macros["bank_pattern"])
    bank_of = {}
    for net in nets:
        for inst in net:
            match = pattern.match(inst)
            if match:
                bank_of[inst] = int(match.group(1))

    # take in the unnamed cells whose every net reaches one bank only, such as the depth mux; wide nets
    # (reset, select fan-out) would tie every bank together, so they are left out of that test
    cell_nets = {}
    for index, net in enumerate(nets):
        if len(net) <= macros["local_fanout"]:
            for inst in net:
                cell_nets.setdefault(inst, []).append(index)
    changed = True
    while changed:
        changed = False
        for inst, indexes in cell_nets.items():
            if inst in bank_of or inst.startswith("PIN:") or "." in inst:
                continue
            reached = set()
            for index in indexes:
                banks = {bank_of[other] for other in nets[index] if other in bank_of}
                if not banks:
                    reached = None
                    break
                reached |= banks
            if reached and len(reached) == 1:
                bank_of[inst] = reached.pop()
                changed = True

    members = {}
    for inst, bank in bank_of.items():
        if not inst.startswith("PIN:"):
            members.setdefault(bank, []).append(inst)
    leaving = {}
    for net in nets:
        banks = {bank_of[inst] for inst in net if inst in bank_of}
        for bank in banks:
            if any(bank_of.get(inst) != bank for inst in net):
                leaving[bank] = leaving.get(bank, 0) + 1
    return leaving, members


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
    banks = len(found) // 2

    # size each bank channel from the nets that leave it, at the planned share of its free vertical tracks
    leaving, members = bank_channels(design, macros)
    if sorted(leaving) != list(range(banks)):
        sys.exit(f"floorplan: nets leaving banks {sorted(leaving)}, {banks} banks planned")
    tracks = settings["tracks"]
    lost = tracks["strap_tracks"] / tracks["strap_pitch"]
    per_um = 1.0 / tracks["M3"] + 1.0 / tracks["M5"] - lost
    most = max(leaving.values())
    channel = snap_up(max(most / (macros["channel_use"] * per_um), macros["channel_least"]), site)
    # a grade that keeps an earlier release's outline keeps its channels too
    if "channel" in macros:
        channel = macros["channel"]
    for bank in range(banks):
        print(f"floorplan: bank {bank} channel carries {leaving[bank]} nets")
    print(f"floorplan: {per_um:.2f} free M3 and M5 tracks a um, channel {channel:.3f} um for {most} nets "
          f"at {100 * most / (channel * per_um):.0f}% of its tracks")

    # two macro rows of facing pairs; the width follows from the channels, the height from the utilization
    per_row = banks // 2
    pair = 2 * width + channel
    core_width = snap_up(per_row * pair + (per_row - 1) * macros["back_gap"], site)
    macro_area = sum(m["width"] * m["height"] for m in found)
    cell_area = design["cell_area"]
    core_height = snap_down((cell_area / outline["utilization"] + macro_area) / core_width, 2 * row)
    die_width, die_height = core_width + 2 * margin, core_height + 2 * margin
    frozen = (outline["width"], outline["height"])
    kept = outline.get("keep", False)
    if not kept and (abs(die_width - frozen[0]) > site or abs(die_height - frozen[1]) > 2 * row):
        sys.exit(f"floorplan: derived die {die_width:.3f} x {die_height:.3f} um differs from the frozen {frozen[0]} x {frozen[1]} um")
    die_width, die_height = frozen
    core_width = snap_down(die_width - 2 * margin, site)
    core_height = snap_down(die_height - 2 * margin, row)
    core = (margin, margin, margin + core_width, margin + core_height)

    # north row banks first, each pair's first macro mirrored so that the two face across the channel
    grid = 0.048
    rows_y = [snap_down(core[3] - height, grid), snap_up(core[1], grid)]
    places = []
    channels = []
    fences = []
    macro_names = {m["name"] for m in found}
    for index, macro in enumerate(found):
        bank, half = divmod(index, 2)
        row_index, column = divmod(bank, per_row)
        x = core[0] + column * (pair + macros["back_gap"]) + half * (width + channel)
        y = rows_y[row_index]
        places.append((macro["name"], x, y, macros["orientations"][half]))
        if half == 0:
            channels.append((bank, x + width, y, x + width + channel, y + height))
            # the fence: the channel inside the halos, into the middle band by the reach
            low = y - macros["fence_reach"] if row_index == 0 else core[1]
            high = core[3] if row_index == 0 else y + height + macros["fence_reach"]
            cells = sorted(name for name in members[bank] if name not in macro_names)
            fences.append((bank, snap_up(x + width + macros["halo"], site), snap_down(low, row),
                           snap_down(x + width + channel - macros["halo"], site), snap_up(high, row), cells))
            print(f"floorplan: bank {bank} fence holds {len(cells)} cells")

    used = cell_area / (core_width * core_height - macro_area)
    if kept and abs(used - outline["utilization"]) > outline["utilization_tolerance"]:
        sys.exit(f"floorplan: the kept outline gives {100 * used:.1f}% starting utilization, planned "
                 f"{100 * outline['utilization']:.0f} +- {100 * outline['utilization_tolerance']:.0f}%")
    band = (rows_y[1] + height + macros["halo"], rows_y[0] - macros["halo"])
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    print(f"floorplan: cell area {cell_area:.1f} um2, macros {macro_area:.1f} um2, starting utilization {100 * used:.1f}%")
    print(f"floorplan: middle band {band[0]:.2f} to {band[1]:.2f} um ({band[1] - band[0]:.2f} um)")

    # pins on the east edge within the middle band: the port group at its inner end, the clock at its middle
    pins = settings["pins"]
    ports = design["ports"]
    if pins["group_end"] == "top":
        group = (band[1] - pins["group_length"], band[1])
        test = (band[0], band[0] + pins["test_length"])
    else:
        group = (band[0], band[0] + pins["group_length"])
        test = (band[1] - pins["test_length"], band[1])
    regions = [(expand(pins["group"], ports), f"right:{group[0]:.3f}-{group[1]:.3f}"),
               (expand(pins["test"], ports), f"right:{test[0]:.3f}-{test[1]:.3f}")]
    fixed = [(pins["clock"], pins["clock_layer"], die_width, snap_down((band[0] + band[1]) / 2, grid))]

    return dict(die=(0.0, 0.0, die_width, die_height), core=core, places=places, regions=regions, fixed=fixed,
                utilization=used, channels=channels, band=band, fences=fences)


def lef_pins(path, macro, patterns):
    """Boxes of the pins of a LEF macro whose names match"""
    text = open(path).read()
    body = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not body:
        sys.exit(f"floorplan: no macro {macro} in {path}")
    boxes = []
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body.group(1), re.S):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            boxes += [tuple(float(v) for v in rect) for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin)]
    if not boxes:
        sys.exit(f"floorplan: no pin of {macro} matches {patterns}")
    return boxes


def row_of(found, orientations, gaps, x, y):
    """Macros side by side from x, each gap given by whether the neighbours' pins face each other"""
    places = []
    for index, macro in enumerate(found):
        places.append((macro["name"], x, y, orientations[index % len(orientations)]))
        if index + 1 < len(found):
            x += macro["width"] + gaps[index % len(gaps)]
    return places


def top_plan(settings, design, engine_lef):
    outline = settings["outline"]
    engines = settings["engines"]
    strip = settings["strip"]
    site, row = outline["site_width"], outline["row_height"]
    margin = outline["core_margin"]
    halo = settings["macros"]["halo"]

    # engines on either side of the strip, mirrored so that their pins face it
    width, height = lef_size(engine_lef, engines["master"])
    die_width, die_height = outline["width"], outline["height"]
    south = snap_up(engines["south_band"], 2 * row)
    north = snap_up(south + height + engines["channel"], 2 * row)
    if north + height + margin > die_height + 1e-6:
        sys.exit(f"floorplan: the engines reach {north + height + margin:.2f} um, over the die's {die_height:.2f} um")
    west = margin
    east = snap_down(die_width - margin - width, site)
    # a single column of engines leaves the strip the die's east side
    if engines.get("columns", 2) == 1:
        east = snap_down(die_width - margin, site)
    if east - west - width < strip["least_width"] - 1e-6:
        sys.exit(f"floorplan: a strip of {east - west - width:.2f} um is narrower than {strip['least_width']} um")
    corners = [(west, south), (west, north), (east, south), (east, north)]
    places = []
    for name, (x, y), orient in zip(engines["instances"], corners, engines["orientations"]):
        instance = [m for m in design["macros"] if m["name"] == name or m["name"].endswith("." + name)]
        if len(instance) != 1:
            sys.exit(f"floorplan: no single instance {name}")
        places.append((instance[0]["name"], x, y, orient))

    # the engines' port groups, from the abstract's pins: the south pair's and the north pair's in the die
    boxes = lef_pins(engine_lef, engines["master"], settings["pins"]["engine_group"])
    low, high = min(b[1] for b in boxes), max(b[3] for b in boxes)
    groups = {"south": (south + low, south + high), "north": (north + height - high, north + height - low)}
    print(f"floorplan: engine port groups at {groups['south'][0]:.2f} to {groups['south'][1]:.2f} um "
          f"and {groups['north'][0]:.2f} to {groups['north'][1]:.2f} um")

    # staging macros in the centre zone between the groups, prefetch macros north of them, the AXI band above
    left, right = west + width + strip["margin"], east - strip["margin"]
    found = {}
    for kind in ("staging", "prefetch"):
        group = strip[kind]
        found[kind] = sorted((m for m in design["macros"] if m["master"] == group["master"]), key=lambda m: m["name"])
        if len(found[kind]) != group["count"]:
            sys.exit(f"floorplan: {len(found[kind])} {group['master']} found, {group['count']} planned")
    spans = {}
    for kind in ("staging", "prefetch"):
        group = strip[kind]
        macros = found[kind]
        spans[kind] = sum(m["width"] for m in macros) + sum(group["gaps"][i % len(group["gaps"])] for i in range(len(macros) - 1))
    staging_y = snap_up(groups["south"][1] + strip["group_clearance"] + halo, 2.16)
    staging_top = staging_y + max(m["height"] for m in found["staging"])
    prefetch_y = snap_up(staging_top + strip["macro_gap"], 2.16)
    prefetch_top = prefetch_y + max(m["height"] for m in found["prefetch"])
    if prefetch_top + halo + strip["axi_band"] > die_height - margin + 1e-6:
        sys.exit(f"floorplan: prefetch macros reach {prefetch_top:.2f} um, leaving less than {strip['axi_band']} um for the AXI band")
    for kind, y in (("staging", staging_y), ("prefetch", prefetch_y)):
        x = left + snap_down((right - left - spans[kind]) / 2, site)
        places += row_of(found[kind], strip[kind]["orientations"], strip[kind]["gaps"], x, y)
        print(f"floorplan: {kind} macros {spans[kind]:.2f} um wide from x {x:.2f}, y {y:.2f} um; "
              f"{x - (west + width):.2f} um of logic between them and the engines")

    core = (margin, margin, snap_down(die_width - margin, site), snap_down(die_height - margin, row))

    # pin regions by interface
    pins = settings["pins"]
    ports = design["ports"]
    regions = [
        (expand(pins["north"], ports), f"top:{left:.3f}-{right:.3f}"),
        (expand(pins["west"], ports), f"left:{south + height + 1.0:.3f}-{north - 1.0:.3f}"),
        (expand(pins["south"], ports), f"bottom:{left:.3f}-{right:.3f}"),
    ]
    fixed = [(pins["clock"], pins["clock_layer"], 0.0, snap_down(south / 2, 0.048))]
    cell_area = design["cell_area"]
    macro_area = sum(m["width"] * m["height"] for m in design["macros"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = cell_area / (core_area - macro_area)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, engines {width:.3f} x {height:.3f} um, strip {east - west - width:.2f} um")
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
    if "channels" in plan:
        lines.append("set plan_channels {")
        lines += [f"  {{{bank} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}" for bank, x1, y1, x2, y2 in plan["channels"]]
        lines.append("}")
        lines.append(f"set plan_band {tcl_list(f'{v:.3f}' for v in plan['band'])}")
    if "fences" in plan:
        lines.append("set plan_fences {")
        for bank, x1, y1, x2, y2, cells in plan["fences"]:
            lines.append(f"  {{{bank} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} {{{' '.join('{' + c + '}' for c in cells)}}}}}")
        lines.append("}")
    lines.append("set plan_fixed_pins {")
    lines += [f"  {{{{{name}}} {layer} {x:.3f} {y:.3f}}}" for name, layer, x, y in plan["fixed"]]
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()

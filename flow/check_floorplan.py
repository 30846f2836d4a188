#!/usr/bin/env python3
"""Floorplan and scan targets"""

import argparse
import fnmatch
import glob
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

ORIENT = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_ORDER = [f"M{n}" for n in range(1, 10)]
# grid of the planned macro places, in um
MACRO_GRID = 0.048
# engine clock pin's reach from the middle band's centre, in um
CLOCK_WINDOW = 2.0
# top die shape
TOP_ASPECT = 1.6
TOP_ASPECT_TOLERANCE = 0.001
# depth of the strip in front of an engine's port group that must stay clear of macros and keep-outs, in um
GROUP_FRONT_DEPTH = 5.0


class Report:
    def __init__(self):
        self.misses = 0
        self.checks = 0

    def check(self, ok, what, detail=""):
        self.checks += 1
        if ok:
            print(f"  ok    {what}" + (f" ({detail})" if detail else ""))
        else:
            self.misses += 1
            print(f"  MISS  {what}" + (f": {detail}" if detail else ""))
        return ok

    def note(self, text):
        print(f"  note  {text}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_pin_boxes(path, macro, patterns):
    """Port rectangles, in um, of the macro's pins whose names match"""
    body = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", open(path).read(), re.S | re.M)
    if not body:
        return []
    boxes = []
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            boxes += [tuple(float(v) for v in rect) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)]
    return boxes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set(),
              "regions": None, "groups": None, "unparsed": []}
    # names as the netlist and the scan table write them, without escapes
    text = open(path).read().replace("\\", "")
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, rows, step_x, _ = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + columns * step_x, y))

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    body = section("COMPONENTS")
    for record in body.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient, status)
        elif re.search(r"-\s+\S+\s+\S+", record):
            name = re.search(r"-\s+(\S+)", record).group(1)
            design["components"][name] = (re.search(r"-\s+\S+\s+(\S+)", record).group(1), None, None, None, "UNPLACED")

    body = section("PINS")
    for record in body.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        name, net = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", record)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        design["pins"][name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    body = section("NETS")
    if body:
        for record in body.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", record)
            if not match:
                continue
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
            design["nets"][match.group(1)] = pins

    body = section("SPECIALNETS")
    if body:
        # a wire has two points; a record with one point places a via, and fill patches belong to via stacks
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\b([^\n]*)", body.group(1)):
            if match.group(2).count("(") >= 2 and "DRCFILL" not in match.group(2):
                design["special_layers"].add(match.group(1))

    body = section("BLOCKAGES")
    if body:
        for match in re.finditer(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body.group(1)):
            design["blockages"].append(tuple(int(v) for v in match.groups()))

    # fences and the cells that they hold; an absent section stays None
    body = section("REGIONS")
    if body:
        design["regions"] = {}
        for record in body.group(1).split(";"):
            if not record.strip():
                continue
            match = re.fullmatch(r"\s*-\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)(?:\+\s*TYPE\s+(\S+))?\s*", record)
            if not match:
                design["unparsed"].append(record.strip().splitlines()[0])
                continue
            points = [int(v) for v in re.findall(r"-?\d+", match.group(2))]
            boxes = [tuple(points[i:i + 4]) for i in range(0, len(points) - 3, 4)]
            design["regions"][match.group(1)] = {"boxes": boxes, "type": match.group(3)}
    body = section("GROUPS")
    if body:
        design["groups"] = {}
        for record in body.group(1).split(";"):
            words = record.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                design["unparsed"].append(record.strip().splitlines()[0])
                continue
            members = words[2:words.index("+")] if "+" in words else words[2:]
            region = re.search(r"\+\s*REGION\s+(\S+)", record)
            design["groups"][words[1]] = {"members": members, "region": region.group(1) if region else None}
    return design


def box_of(component, sizes, units):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def placed_box(box, orient, origin, size):
    """A rectangle of a macro's abstract, in the macro's placement"""
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_plan(path):
    """The plan's Tcl variables: a one-line value as its text, a block as a list of its entries"""
    text = open(path).read().replace("\\", "")
    plan = {}
    for match in re.finditer(r"^set (\S+) (?:\{\n(.*?)^\}$|([^\n]*)$)", text, re.M | re.S):
        name, block, line = match.groups()
        if block is None:
            plan[name] = line.strip("{}")
        else:
            plan[name] = [entry.strip()[1:-1] for entry in block.splitlines() if entry.strip()]
    return plan


def plan_numbers(plan, name, count):
    words = plan.get(name, "").split() if isinstance(plan.get(name), str) else []
    return [float(w) for w in words] if len(words) == count else None


def plan_places(plan):
    places = {}
    for entry in plan.get("plan_places") or []:
        match = re.fullmatch(r"\{(.+)\} (\S+) (\S+) (\S+)", entry)
        if match:
            places[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    return places


def plan_fences(plan):
    """Each bank's fence box and cells as the plan lists them; None if an entry does not read"""
    fences = {}
    for entry in plan.get("plan_fences") or []:
        match = re.fullmatch(r"(\d+) (\S+) (\S+) (\S+) (\S+) \{(.*)\}", entry)
        if not match:
            return None
        fences[int(match.group(1))] = (tuple(float(v) for v in match.group(2, 3, 4, 5)), re.findall(r"\{([^{}]*)\}", match.group(6)))
    return fences


def derived_channel(path, members, settings):
    """The channel width that the plan derives from the nets leaving each bank, recounted from the design summary"""
    nets = json.load(open(path)).get("nets")
    if nets is None:
        return None
    bank_of = {name: bank for bank, names in members.items() for name in names}
    leaving = defaultdict(int)
    for net in nets:
        ends = [end.replace("\\", "") for end in net]
        for bank in {bank_of[end] for end in ends if end in bank_of}:
            if any(bank_of.get(end) != bank for end in ends):
                leaving[bank] += 1
    tracks, macros, site = settings["tracks"], settings["macros"], settings["outline"]["site_width"]
    per_um = 1.0 / tracks["M3"] + 1.0 / tracks["M5"] - tracks["strap_tracks"] / tracks["strap_pitch"]
    most = max(leaving.values(), default=0)
    width = math.ceil(max(most / (macros["channel_use"] * per_um), macros["channel_least"]) / site - 1e-9) * site
    # a grade that keeps an earlier release's outline keeps its channels, whatever share of the tracks they give
    if "channel" in macros:
        width = macros["channel"]
    return width, most


# single-input cells that a chain may pass between flops: buffers, inverters, hold buffers and the kit's clock
# inverters, which a repair can take for a data net
REPEATERS = ("BUF", "INV", "HB", "CKINV")


def trace_chains(design, inputs, outputs):
    """Follow each scan input through SI and QN, buffers and inverters, to a scan output."""
    loads = defaultdict(list)
    drives = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                continue
            master = design["components"].get(component, ("",))[0]
            if pin in ("QN", "Y") and (master.startswith("SDF") or master.startswith(REPEATERS)):
                drives[component] = net
            loads[net].append((component, pin))
    port_of_net = {}
    for name, pin in design["pins"].items():
        port_of_net.setdefault(pin["net"], []).append(name)

    chains = {}
    for name in sorted(design["pins"]):
        if not re.fullmatch(rf"{inputs}\[\d+\]", name):
            continue
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        net, flops, end, seen = design["pins"][name]["net"], [], None, set()
        while net and net not in seen:
            seen.add(net)
            frontier, step = [net], None
            while frontier and step is None:
                current = frontier.pop()
                ends = [p for p in port_of_net.get(current, []) if re.fullmatch(rf"{outputs}\[\d+\]", p)]
                if ends and flops:
                    end = ends[0]
                    break
                for component, pin in loads[current]:
                    master = design["components"].get(component, ("",))[0]
                    if pin == "SI" and master.startswith("SDF"):
                        step = component
                        break
                    if pin == "A" and master.startswith(REPEATERS) and component in drives:
                        frontier.append(drives[component])
                    if master == design.get("engine_master") and pin.startswith(inputs):
                        step = (component, pin)
                        break
            if end or step is None:
                break
            if isinstance(step, tuple):
                component, pin = step
                flops.append(f"{component}/{pin}")
                out_pin = pin.replace(inputs, outputs)
                net = next((n for n, pins in design["nets"].items() if (component, out_pin) in pins), None)
                continue
            flops.append(step)
            net = drives.get(step)
        chains[index] = (flops, end)
    return chains


def check_engine(design, settings, plan, build, report, sizes, macros, signal_pins, edge_of):
    units, die = design["units"], design["die"]
    um = lambda v: v / units
    dbu = lambda v: round(v * units)
    outline, macro_cfg, pins = settings["outline"], settings["macros"], settings["pins"]
    components = design["components"]

    # starting utilization of the synthesized cells
    used = plan.get("plan_utilization")
    target, tolerance = outline["utilization"], outline["utilization_tolerance"]
    report.check(used is not None and abs(float(used) - target) <= tolerance,
                 f"starting utilization {100 * target:.0f}% within {100 * tolerance:.0f} points",
                 f"{100 * float(used):.1f}%" if used is not None else "no plan_utilization in the plan")

    core, band = plan_numbers(plan, "plan_core", 4), plan_numbers(plan, "plan_band", 2)
    channels = {}
    for entry in plan.get("plan_channels") or []:
        words = entry.split()
        if len(words) == 5:
            channels[int(words[0])] = tuple(dbu(float(v)) for v in words[1:])
    fences = plan_fences(plan)
    banks = macro_cfg["count"] // 2
    complete = core and band and sorted(channels) == list(range(banks)) and fences is not None and sorted(fences) == list(range(banks))
    if not report.check(complete, f"plan gives the core, the middle band, and a channel and a fence for each of {banks} banks",
                        f"{len(channels)} channels, {len(fences or {})} fences"):
        return
    core = tuple(dbu(v) for v in core)
    band = tuple(dbu(v) for v in band)
    xs = [r[0] for r in design["rows"]] + [r[2] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    report.note(f"die {um(die[2]):.2f} x {um(die[3]):.2f} um, rows {um(max(xs) - min(xs)):.2f} x "
                f"{um(max(ys) + dbu(outline['row_height']) - min(ys)):.2f} um, middle band {um(band[0]):.2f} to {um(band[1]):.2f} um")

    # macros by bank and pair half
    found = sorted(n for n in macros if components[n][0] == macro_cfg["master"])
    report.check(len(found) == macro_cfg["count"], f"{macro_cfg['count']} {macro_cfg['master']}", f"{len(found)} found")
    boxes = {n: box_of(components[n], sizes, units) for n in found}
    slot = {}
    for name in found:
        bank, half = re.match(macro_cfg["bank_pattern"], name), re.search(r"macro(\d+)$", name)
        if bank and half:
            slot[name] = (int(bank.group(1)), int(half.group(1)))
    unnamed = [n for n in found if n not in slot]
    report.check(not unnamed, "every macro named by its bank and pair half", ", ".join(unnamed[:3]))
    by_slot = {s: n for n, s in slot.items()}

    # two rows of facing pairs along the north and south edges of the core
    per_row = banks // 2
    rows = defaultdict(list)
    for name in found:
        rows[boxes[name][1]].append(name)
    levels = sorted(rows, reverse=True)
    want = [[(bank, half) for bank in range(row * per_row, (row + 1) * per_row) for half in (0, 1)] for row in range(2)]
    have = [[slot.get(n) for n in sorted(rows[y], key=lambda n: boxes[n][0])] for y in levels]
    report.check(have == want, f"macros in two rows of {per_row} pairs, banks 0 to {per_row - 1} north and {per_row} to {banks - 1} "
                 "south, west to east",
                 "; ".join(f"y {um(y):.3f} um: " + " ".join("?" if s is None else f"{s[0]}.{s[1]}" for s in row) for y, row in zip(levels, have)))
    grid = dbu(MACRO_GRID)
    if levels:
        north = core[3] - max(boxes[n][3] for n in rows[levels[0]])
        south = min(boxes[n][1] for n in rows[levels[-1]]) - core[1]
        west = min(b[0] for b in boxes.values()) - core[0]
        report.check(len(levels) == 2 and 0 <= north <= grid and 0 <= south <= grid,
                     f"north row against the core's top, south row against its bottom, within {MACRO_GRID} um",
                     f"gaps {um(north):.3f} and {um(south):.3f} um")
        report.check(0 <= west <= grid, "first pairs on the west edge of the core", f"gap {um(west):.3f} um")
    wrong = [f"{n} {components[n][3]}" for n, (_, half) in slot.items()
             if half >= len(macro_cfg["orientations"]) or components[n][3] != ORIENT[macro_cfg["orientations"][half]]]
    report.check(not wrong, "pair orientations as planned (" + ", ".join(f"u_macro{i} {o}" for i, o in enumerate(macro_cfg["orientations"])) + ")",
                 ", ".join(wrong[:3]))

    # channels between the facing macros
    widths, misfits = {}, []
    for bank in range(banks):
        first, second = by_slot.get((bank, 0)), by_slot.get((bank, 1))
        if not first or not second:
            misfits.append(f"bank {bank} lacks a macro")
            continue
        channel = (boxes[first][2], boxes[first][1], boxes[second][0], boxes[first][3])
        widths[bank] = channel[2] - channel[0]
        planned = channels[bank]
        if boxes[first][1] != boxes[second][1] or any(abs(a - b) > 1 for a, b in zip(channel, planned)):
            misfits.append(f"bank {bank} {um(widths[bank]):.3f} um from x {um(channel[0]):.3f}, "
                           f"planned {um(planned[2] - planned[0]):.3f} um from x {um(planned[0]):.3f}")
    report.check(not misfits, "each pair faces across its planned channel",
                 "; ".join(misfits[:3]) if misfits else ", ".join(f"{um(w):.3f}" for w in widths.values()) + " um")
    members = {bank: set(cells) | {n for n, s in slot.items() if s[0] == bank} for bank, (_, cells) in fences.items()}
    summary = os.path.join(build, "floorplan", "design.json")
    synthesized = None
    added = {}
    if os.path.isfile(summary):
        with open(summary) as handle:
            synthesized = {name.replace("\\", "") for net in json.load(handle).get("nets", []) for name in net}
    derived = derived_channel(summary, members, settings) if os.path.isfile(summary) else None
    if derived:
        least, most = derived
        narrow = [f"bank {b} {um(w):.3f} um" for b, w in widths.items() if um(w) < least - 1e-6]
        report.check(widths and not narrow, f"every channel at least the {least:.3f} um derived for {most} leaving nets "
                     f"at {100 * macro_cfg['channel_use']:.0f}% of the free tracks",
                     ", ".join(narrow) if narrow else f"narrowest {um(min(widths.values())):.3f} um" if widths else "no channels")
    else:
        report.check(False, "channel width derived from the nets leaving each bank", f"no net list in {summary}")

    # no macro in the middle band, so no bus crosses one
    halo = dbu(macro_cfg["halo"])
    crossing = [n for n in found if boxes[n][1] - halo < band[1] and boxes[n][3] + halo > band[0]]
    report.check(not crossing, "middle band free of macros and their keep-outs",
                 ", ".join(crossing[:3]) if crossing else f"{um(band[1] - band[0]):.2f} um tall")

    # bank fences from the REGIONS and GROUPS sections
    regions, groups = design["regions"], design["groups"]
    absent = " and ".join(name for name, body in (("REGIONS", regions), ("GROUPS", groups)) if body is None)
    if not report.check(not absent and not design["unparsed"], "DEF has REGIONS and GROUPS sections that read",
                        f"no {absent}" if absent else "; ".join(design["unparsed"][:2])):
        return
    site = dbu(outline["site_width"])
    taps = settings["taps"]["master"]
    missing, loose, foreign, stray, unfenced, intruders = [], [], [], [], [], []
    spares = {}
    for bank, (box, cells) in sorted(fences.items()):
        planned = tuple(dbu(v) for v in box)
        region = regions.get(f"bank{bank}_channel")
        if region is None or region["type"] != "FENCE" or region["boxes"] != [planned]:
            missing.append(f"bank {bank}: " + ("no region" if region is None else f"{region['type']} {region['boxes']}"))
            continue
        fence = region["boxes"][0]
        first, second = by_slot.get((bank, 0)), by_slot.get((bank, 1))
        if first and second:
            channel = (boxes[first][2], boxes[first][1], boxes[second][0], boxes[first][3])
            if not (0 <= fence[0] - channel[0] <= halo + site and 0 <= channel[2] - fence[2] <= halo + site
                    and fence[1] <= channel[1] and fence[3] >= channel[3]):
                loose.append(f"bank {bank}")
        group = groups.get(f"bank{bank}_cells")
        if group is None or group["region"] != f"bank{bank}_channel" or not group["members"]:
            foreign.append(f"bank {bank}: no group in the fence")
            continue
        held = set(group["members"])
        # buffers that repair adds beside a fenced cell join its group, and so does the channel's spare group;
        # cells of the netlist may not
        spares[bank] = {n for n in held - members[bank] if n.startswith("spare_")}
        others = sorted(n for n in held - members[bank] - spares[bank] if synthesized is None or n in synthesized)
        added[bank] = len(held - members[bank] - spares[bank]) - len(others)
        if others:
            foreign.append(f"bank {bank}: {len(others)} such as {others[0]}")
        left = sorted(c for c in members[bank] - held if c in components and c not in slot)
        if left:
            masters = defaultdict(int)
            for name in left:
                masters[components[name][0]] += 1
            unfenced.append(f"bank {bank}: {len(left)} of {len(cells)}, mostly {max(masters, key=masters.get)}")
        inside = lambda c: c[1] is not None and fence[0] <= c[1] < fence[2] and fence[1] <= c[2] < fence[3]
        stray += [f"{n} outside the fence of bank {bank}" for n in sorted(held) if n in components and not inside(components[n])]
        intruders += [f"{n} in the fence of bank {bank}" for n, c in components.items()
                      if n not in held and n not in slot and c[0] != taps and not c[0].startswith("FILLER") and inside(c)]
    report.check(not missing, "a fence (EXCLUSIVE region) for each bank as planned", "; ".join(missing[:3]) or f"{len(fences)} fences")
    report.check(not loose, "every fence spans its channel between the keep-outs and covers its height", ", ".join(loose))
    spare_count = sum(map(len, spares.values()))
    report.check(not foreign, "every fence's group holds only its own bank's cells" + (" and its spare cells" if spare_count else ""),
                 "; ".join(foreign[:3]) or f"with {sum(added.values())} buffers added by repair"
                 + (f" and {spare_count} spare cells" if spare_count else ""))
    report.check(not unfenced, "every cell that the plan lists for a bank is in its fence's group", "; ".join(unfenced[:3]))
    report.check(not stray and not intruders, "fenced cells placed inside their fences, and no other cell but taps and fill",
                 ", ".join((stray + intruders)[:3]))

    # pins on the east edge within the middle band: the port group at its north end, the clock at its middle
    off = [n for n, e in edge_of.items() if e != pins["edge"]]
    report.check(not off, f"every engine pin on the {pins['edge']} (east) edge", ", ".join(off[:3]))
    outside = [n for n, p in signal_pins.items() if p["place"] and not band[0] <= p["place"][1] <= band[1]]
    report.check(not outside, "every engine pin within the middle band", ", ".join(outside[:3]))
    north_end = pins["group_end"] == "top"
    for kind, length, at_north in (("group", pins["group_length"], north_end), ("test", pins["test_length"], not north_end)):
        span = (band[1] - dbu(length), band[1]) if at_north else (band[0], band[0] + dbu(length))
        names = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in pins[kind])]
        ys = [signal_pins[n]["place"][1] for n in names if signal_pins[n]["place"]]
        away = [n for n in names if signal_pins[n]["place"] and not span[0] <= signal_pins[n]["place"][1] <= span[1]]
        where = f"{um(min(ys)):.2f} to {um(max(ys)):.2f} um" if ys else "no pins"
        report.check(names and not away, f"{'port' if kind == 'group' else kind} group of {len(names)} pins within {length} um of the band's "
                     f"{'north' if at_north else 'south'} end", ", ".join(away[:3]) if away else where)
        if kind == "group":
            layers = sorted({l for n in names for l in signal_pins[n]["layers"]})
            report.check(set(layers) == set(pins["layers"]), f"port group spread over {', '.join(pins['layers'])}", ", ".join(layers))
    clock = signal_pins.get(pins["clock"])
    middle = (band[0] + band[1]) / 2
    report.check(bool(clock and clock["place"] and abs(clock["place"][1] - middle) <= dbu(CLOCK_WINDOW)),
                 f"clock pin within {CLOCK_WINDOW} um of the band's middle",
                 f"y {um(clock['place'][1]):.2f}, middle {um(middle):.2f} um" if clock and clock["place"] else "no clock pin")


def engine_columns(placed):
    """Engines that share a column, each column from south to north, the columns from west to east"""
    columns = []
    for name in sorted(placed, key=lambda n: (placed[n][0], placed[n][1])):
        column = next((c for c in columns if placed[c[0]][0] < placed[name][2] and placed[name][0] < placed[c[0]][2]), None)
        if column is None:
            columns.append([name])
        else:
            column.append(name)
    return [sorted(column, key=lambda n: placed[n][1]) for column in columns]


def check_top(design, settings, plan, report, sizes, macros, signal_pins, edge_of, engine_lef, aspect=None):
    units, die = design["units"], design["die"]
    um = lambda v: v / units
    dbu = lambda v: round(v * units)
    components = design["components"]
    pins = settings["pins"]

    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if aspect:
        report.check(aspect[0] <= ratio <= aspect[1], f"die between {aspect[0]:.3f}:1 and {aspect[1]:.3f}:1", f"{ratio:.4f}:1")
    else:
        report.check(abs(ratio / TOP_ASPECT - 1) <= TOP_ASPECT_TOLERANCE,
                     f"die at {TOP_ASPECT:.3f}:1 within {100 * TOP_ASPECT_TOLERANCE:.1f}%", f"{ratio:.4f}:1")

    for side, edge in (("north", "top"), ("west", "left"), ("south", "bottom")):
        names = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in pins[side])]
        off = [n for n in names if edge_of.get(n) != edge]
        report.check(names and not off, f"{len(names)} pins of {', '.join(pins[side])} on the {side} edge", ", ".join(off[:3]))

    # engines at their planned orientations
    engines = settings["engines"]
    if not report.check(engines["master"] in sizes and engine_lef and os.path.isfile(engine_lef),
                        f"engine abstract {engine_lef} gives the size of {engines['master']}"):
        return
    planned = plan_places(plan)
    placed = {}
    for name, orient in zip(engines["instances"], engines["orientations"]):
        component = components.get(name)
        ok = component is not None and component[3] == ORIENT[orient]
        report.check(ok, f"{name} at {orient}", component[3] if component else "missing")
        if component and component[1] is not None:
            placed[name] = box_of(component, sizes, units)
            want = planned.get(name)
            if want and (abs(component[1] - dbu(want[0])) > 1 or abs(component[2] - dbu(want[1])) > 1):
                report.note(f"{name} at ({um(component[1]):.3f}, {um(component[2]):.3f}) um, planned ({want[0]:.3f}, {want[1]:.3f}) um")
    if len(placed) != len(engines["instances"]):
        return

    # channels up each column of engines, named by the column's side of the die
    columns = engine_columns(placed)
    middle = (die[0] + die[2]) / 2
    channels = [("west" if (placed[column[0]][0] + placed[column[0]][2]) / 2 < middle else "east",
                 placed[upper][1] - placed[lower][3], lower, upper)
                for column in columns for lower, upper in zip(column, column[1:])]
    limit = engines["max_channel"]
    report.check(channels and all(0 < um(gap) <= limit for _, gap, _, _ in channels), f"channels between engines at most {limit} um",
                 ", ".join(f"{side} {um(gap):.2f}" for side, gap, _, _ in channels) + " um" if channels else "no engine above another")
    south_west = columns[0][0]
    clock = signal_pins.get(pins["clock"])
    corner = clock and edge_of[pins["clock"]] in ("left", "bottom") and clock["place"][1] <= placed[south_west][1] \
        and clock["place"][0] <= placed[south_west][2]
    report.check(bool(corner), "clock enters at the south-west corner, in the south band",
                 f"({um(clock['place'][0]):.2f}, {um(clock['place'][1]):.2f}) um" if clock else "no clock pin")
    west_pins = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in pins["west"])]
    low, high = (placed[columns[0][0]][3], placed[columns[0][1]][1]) if len(columns[0]) > 1 else (None, None)
    outside = [n for n in west_pins if signal_pins[n]["place"] and not
               (low is not None and low <= signal_pins[n]["place"][1] <= high)]
    report.check(low is not None and not outside, "west pins within the channel between the west engines",
                 ", ".join(outside[:3]) if low is not None else "no channel in the west column")

    # the strip in front of each engine's port group, from the abstract's pins in the engine's placement
    pin_boxes = lef_pin_boxes(engine_lef, engines["master"], pins["engine_group"])
    if not report.check(pin_boxes, "engine abstract gives the port group's pins", engine_lef):
        return
    halo = dbu(settings["macros"]["halo"])
    depth = dbu(GROUP_FRONT_DEPTH)
    size = tuple(dbu(v) for v in sizes[engines["master"]])
    spans = {}
    for name, box in placed.items():
        master, x, y, orient, _ = components[name]
        if orient not in ("N", "FN", "FS", "S"):
            report.check(False, f"{name} port group faces no macro", f"cannot place the abstract's pins at {orient}")
            continue
        group = [placed_box(tuple(dbu(v) for v in b), orient, (x, y), size) for b in pin_boxes]
        low, high = min(b[1] for b in group), max(b[3] for b in group)
        spans[name] = (low, high)
        centre = sum(b[0] + b[2] for b in group) / (2 * len(group))
        east = box[2] - centre < centre - box[0]
        front = (box[2], low, box[2] + depth, high) if east else (box[0] - depth, low, box[0], high)
        blocked = [other for other, component in macros.items() if other != name and component[1] is not None
                   and overlaps(front, grown(box_of(component, sizes, units), halo))]
        report.check(not blocked, f"{name} port group (y {um(low):.2f} to {um(high):.2f} um) faces no macro or keep-out "
                     f"within {GROUP_FRONT_DEPTH} um of its {'east' if east else 'west'} edge", ", ".join(blocked[:3]))

    # strip macros: staging between the port groups, prefetch north of them, the AXI band above
    strip = settings["strip"]
    rows = {}
    for kind in ("staging", "prefetch"):
        group = strip[kind]
        names = sorted((n for n, c in macros.items() if c[0] == group["master"]), key=lambda n: components[n][1])
        rows[kind] = [box_of(components[n], sizes, units) for n in names]
        turns = group["orientations"]
        wrong = [f"{n} {components[n][3]}" for i, n in enumerate(names) if components[n][3] != ORIENT[turns[i % len(turns)]]]
        gaps = [rows[kind][i + 1][0] - rows[kind][i][2] for i in range(len(names) - 1)]
        bad = [f"{um(g):.3f}" for i, g in enumerate(gaps) if abs(um(g) - group["gaps"][i % len(group["gaps"])]) > MACRO_GRID]
        report.check(len(names) == group["count"] and not wrong and not bad and len({b[1] for b in rows[kind]}) == 1,
                     f"{group['count']} {kind} macros ({group['master']}) in a row at {', '.join(group['orientations'])}, "
                     f"{', '.join(str(g) for g in group['gaps'])} um apart",
                     f"{len(names)} found" + (f", {', '.join(wrong[:2])}" if wrong else "") + (f", gaps {', '.join(bad)} um" if bad else ""))
    if len(spans) == len(placed) and rows["staging"] and rows["prefetch"]:
        south = [n for n in spans if placed[n][1] < (die[1] + die[3]) / 2]
        north = [n for n in spans if n not in south]
        below = max(spans[n][1] for n in south) if south else die[1]
        above = min(spans[n][0] for n in north) if north else die[3]
        low, high = min(b[1] for b in rows["staging"]), max(b[3] for b in rows["staging"])
        report.check(len(south) == len(columns) and below <= low and high <= above, "staging macros between the south and north port groups",
                     f"y {um(low):.2f} to {um(high):.2f} um, groups end at {um(below):.2f} and begin at {um(above):.2f} um")
        bottom = min(b[1] for b in rows["prefetch"])
        report.check(bottom >= high, "prefetch macros north of the staging macros", f"from y {um(bottom):.2f} um")
        core = plan_numbers(plan, "plan_core", 4)
        top = max(b[3] for b in rows["prefetch"]) + halo
        room = um(dbu(core[3]) - top) if core else None
        report.check(room is not None and room >= strip["axi_band"] - 1e-6, f"AXI band of {strip['axi_band']} um above the prefetch macros",
                     f"{room:.2f} um" if room is not None else "no plan_core in the plan")


MARKS_HEADER = ["type", "name", "master", "marked"]


def check_marks(design, path, report):
    """Dont-touch marks of the spare cells and tie nets, as flow/common/spare_marks.tcl lists them from a routed database"""
    if not report.check(os.path.isfile(path), "spare mark list exists", path):
        return
    lines = open(path).read().splitlines()
    cells, nets, unparsed = {}, {}, []
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 4 or words[0] not in ("cell", "net") or not words[1].startswith("spare_") or words[3] not in ("0", "1"):
            unparsed.append(line)
            continue
        (cells if words[0] == "cell" else nets)[words[1]] = (words[2], words[3] == "1")
    header = lines[0].split("\t") if lines else []
    if not report.check(header == MARKS_HEADER and not unparsed, "spare mark list reads",
                        f"header {header}" if header != MARKS_HEADER else "; ".join(unparsed[:2])):
        return
    placed = {name for name in design["components"] if name.startswith("spare_")}
    report.check(cells and set(cells) == placed, "the mark list holds the layout's spare cells, no more and no fewer",
                 f"{len(cells)} listed, {len(placed)} in the layout" + (f", such as {sorted(set(cells) ^ placed)[0]} in one only"
                                                                        if set(cells) != placed else ""))
    flops = [name for name, (master, _) in cells.items() if master.startswith(("SDF", "DFF"))]
    unmarked = sorted(name for name, (_, marked) in cells.items() if not marked)
    report.check(not unmarked, "every spare cell marked dont-touch, flops included",
                 f"{len(unmarked)} unmarked, such as {unmarked[0]} ({cells[unmarked[0]][0]})" if unmarked
                 else f"{len(cells)} cells, {len(flops)} of them flops")
    groups = {name.rsplit("_", 2)[0] for name in cells}
    missing = sorted(group for group in groups if f"{group}_tie" not in nets)
    loose = sorted(name for name, (_, marked) in nets.items() if not marked)
    report.check(not missing and not loose, "every spare group's tie net listed and marked dont-touch",
                 f"{len(missing)} missing, {len(loose)} unmarked, such as {(missing + loose)[0]}" if missing or loose
                 else f"{len(nets)} tie nets")


def check_level(level, build, report, sizes, engine_build=None, engine_lef=None, def_path=None, table_path=None,
                marks_path=None, settings_path=None, aspect=None):
    settings = tomllib.load(open(settings_path or os.path.join("flow", level, "floorplan.toml"), "rb"))
    def_path = def_path or os.path.join(build, "placed.def")
    print(f"{level}: {def_path}")
    if not report.check(os.path.isfile(def_path), "placed DEF exists", def_path):
        return
    design = read_def(def_path)
    units = design["units"]
    die = design["die"]
    um = lambda v: v / units
    macros = {name: c for name, c in design["components"].items() if c[0] in sizes and c[0].startswith(("fakeram", "pyr_engine"))}
    if level == "pyr_top":
        design["engine_master"] = settings["engines"]["master"]
    plan_path = os.path.join(build, "floorplan", "plan.tcl")
    plan = read_plan(plan_path) if os.path.isfile(plan_path) else None
    report.check(plan is not None, "floorplan plan exists", plan_path)

    # outline frozen with the RTL
    outline = settings["outline"]
    want = (0, 0, round(outline["width"] * units), round(outline["height"] * units))
    report.check(die == want, f"die {outline['width']} x {outline['height']} um as frozen",
                 f"{um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um")

    # every instance placed
    unplaced = [n for n, c in design["components"].items() if c[4] == "UNPLACED"]
    report.check(not unplaced, "every instance is placed", f"{len(unplaced)} unplaced" if unplaced else f"{len(design['components'])} instances")

    # keep-outs round the macros
    halo = round(settings["macros"]["halo"] * units)
    boxes = {name: box_of(c, sizes, units) for name, c in macros.items() if c[1] is not None}
    missing = []
    for name, (x1, y1, x2, y2) in boxes.items():
        if not any(b[0] <= x1 - halo and b[1] <= y1 - halo and b[2] >= x2 + halo and b[3] >= y2 + halo for b in design["blockages"]):
            missing.append(name)
    report.check(not missing, f"each macro has a placement keep-out of {settings['macros']['halo']} um", ", ".join(missing[:3]))
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component[1] is None or component[0] not in sizes:
            continue
        cell = box_of(component, sizes, units)
        if any(overlaps(cell, grown(box, halo)) for box in boxes.values()):
            intruders.append(name)
    report.check(not intruders, "no cell inside a macro's keep-out", ", ".join(intruders[:3]))

    # macros apart and inside the core
    core = plan_numbers(plan or {}, "plan_core", 4)
    core = tuple(round(v * units) for v in core) if core else None
    names = sorted(boxes)
    clashes = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    out = [n for n in names if core and not (core[0] <= boxes[n][0] and core[1] <= boxes[n][1] and boxes[n][2] <= core[2] and boxes[n][3] <= core[3])]
    report.check(core and not clashes and not out, "no macro overlaps another or leaves the core",
                 ", ".join((clashes + out)[:3]) if core else "no plan_core in the plan")

    # routing layers of pins and supply wires
    routing = settings["routing"]
    top_index = LAYER_ORDER.index(routing["max_layer"])
    high = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")
            and any(l in LAYER_ORDER and LAYER_ORDER.index(l) > top_index for l in p["layers"])]
    report.check(not high, f"signal pins on {routing['max_layer']} or below", ", ".join(high[:3]))
    supply = set(routing["supply_layers"])
    stray = sorted(design["special_layers"] - supply)
    report.check(not stray, f"supply wires only on {', '.join(routing['supply_layers'])}", ", ".join(stray))
    supply_pins = [p for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")]
    if level == "pyr_engine":
        wrong = [p for p in supply_pins if set(p["layers"]) != {routing["supply_pin_layer"]}]
        report.check(supply_pins and not wrong, f"supply pins on {routing['supply_pin_layer']} straps", f"{len(supply_pins)} pins")
    for layer in routing.get("supply_only_layers", []):
        signal = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND") and layer in p["layers"]]
        report.check(not signal, f"{layer} carries supply only", ", ".join(signal[:3]))

    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced_pins = [n for n, p in signal_pins.items() if p["place"] is None]
    report.check(not unplaced_pins, "every signal pin is placed", ", ".join(unplaced_pins[:3]))
    edge_of = {}
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            continue
        x, y = pin["place"]
        gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        edge_of[name] = min(gaps, key=gaps.get)

    if plan is not None and level == "pyr_engine":
        check_engine(design, settings, plan, build, report, sizes, macros, signal_pins, edge_of)
    if plan is not None and level == "pyr_top":
        check_top(design, settings, plan, report, sizes, macros, signal_pins, edge_of, engine_lef, aspect)
    if marks_path:
        check_marks(design, marks_path, report)

    # scan chains: the table of the flow and the stitched nets of the DEF
    scan = settings["scan"]
    table_path = table_path or os.path.join(build, "scan_chains.tsv")
    if report.check(os.path.isfile(table_path), "scan chain table exists", table_path):
        members = defaultdict(list)
        through = {}
        for line in list(open(table_path))[1:]:
            chain, position, flop, domain, _ = line.rstrip("\n").split("\t")
            members[int(chain)].append((flop, domain))
            if position == "-":
                through[int(chain)] = flop
        report.check(len(members) == scan["chains"], f"{scan['chains']} chains", f"{len(members)} in the table")
        # a chain through an engine is as long as the engine's own chain
        engine_lengths = {}
        engine_table = os.path.join(engine_build or "", "scan_chains.tsv")
        if through and os.path.isfile(engine_table):
            for line in list(open(engine_table))[1:]:
                chain = int(line.split("\t")[0])
                engine_lengths[chain] = engine_lengths.get(chain, 0) + 1
        length = lambda c: engine_lengths.get(c % scan.get("engine_chains", 1), 0) if c in through else len(members[c])
        long = {c: length(c) for c in members if length(c) > scan["max_length"]}
        lengths = sorted(length(c) for c in members)
        report.check(not long, f"chains at most about {scan['nominal_length']} flops long (limit {scan['max_length']})",
                     f"lengths {lengths[0]} to {lengths[-1]}" + (f"; {len(long)} over, such as chain {min(long)} at {long[min(long)]}" if long else "") if lengths else "none")
        mixed = [c for c, m in members.items() if len({d for _, d in m}) != 1]
        report.check(not mixed, "each chain in one clock domain", ", ".join(map(str, mixed[:3])))
        # the last flop of a chain takes no data from another domain's flop, through buffers and inverters at most
        domain_of = {flop: domain for chain in members.values() for flop, domain in chain}
        driver_of, net_of = {}, {}
        for net, pins in design["nets"].items():
            for component, pin in pins:
                master = design["components"].get(component, ("",))[0]
                if pin == "QN" and component in domain_of or pin == "Y" and master.startswith(REPEATERS):
                    driver_of[net] = component
                net_of[(component, pin)] = net
        first_stages = []
        for chain, flops in members.items():
            last, domain = flops[-1]
            if chain in through:
                continue
            source = driver_of.get(net_of.get((last, "D")))
            for _ in range(8):
                if source is None or source in domain_of:
                    break
                source = driver_of.get(net_of.get((source, "A")))
            if source in domain_of and domain_of[source] != domain:
                first_stages.append(f"{chain}: {last}")
        report.check(not first_stages, "no chain ends on a synchronizer's first stage", ", ".join(first_stages[:3]))
        traced = trace_chains(design, scan["inputs"], scan["outputs"])
        broken = [c for c in members if c not in traced or traced[c][1] != f"{scan['outputs']}[{c}]"
                  or traced[c][0] != [flop for flop, _ in members[c]]]
        report.check(not broken, "each chain traced in the DEF from its scan input to its own scan output, in the tabled order",
                     ", ".join(f"{c}: {len(traced.get(c, ([], None))[0])} of {len(members[c])} to {traced.get(c, (0, None))[1]}"
                               for c in broken[:3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", help="the engine's build folder")
    parser.add_argument("--top", help="the top's build folder")
    parser.add_argument("--engine-views", help="the engine views that the top was laid out with; default ENGINE/views")
    parser.add_argument("--engine-def", help="a later layout of the engine in place of ENGINE/placed.def")
    parser.add_argument("--top-def", help="a later layout of the top in place of TOP/placed.def")
    parser.add_argument("--top-table", help="the top's chain table in place of TOP/scan_chains.tsv")
    parser.add_argument("--engine-marks", help="the spare cells' dont-touch marks of the routed engine, from flow/common/spare_marks.tcl")
    parser.add_argument("--top-marks", help="the spare cells' dont-touch marks of the routed top, from flow/common/spare_marks.tcl")
    parser.add_argument("--engine-settings", help="the engine's floorplan settings in place of flow/pyr_engine/floorplan.toml")
    parser.add_argument("--top-settings", help="the top's floorplan settings in place of flow/pyr_top/floorplan.toml")
    parser.add_argument("--top-aspect", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help=f"the top die's width over height, in place of {TOP_ASPECT}:1 within {100 * TOP_ASPECT_TOLERANCE:.1f}%%")
    args = parser.parse_args()

    lefs = [path for vt in ("R", "L", "SL") for path in glob.glob(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_*.lef"))]
    lefs += glob.glob("build/kit/lef/*.lef")
    engine_lef = None
    if args.engine:
        engine_lef = os.path.join(args.engine_views or os.path.join(args.engine, "views"), "pyr_engine.lef")
        lefs += glob.glob(os.path.join(os.path.dirname(engine_lef), "*.lef"))
    sizes = lef_sizes(lefs)
    report = Report()
    levels = (("pyr_engine", args.engine, args.engine_def, None, args.engine_marks, args.engine_settings),
              ("pyr_top", args.top, args.top_def, args.top_table, args.top_marks, args.top_settings))
    for level, build, def_path, table_path, marks_path, settings_path in levels:
        if build:
            check_level(level, build, report, sizes, args.engine, engine_lef, def_path, table_path, marks_path, settings_path,
                        args.top_aspect)
    print(f"check_floorplan: {report.checks - report.misses} passed, {report.misses} failed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())

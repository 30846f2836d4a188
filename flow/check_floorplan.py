#!/usr/bin/env python3
"""Floorplan and scan targets"""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

ORIENT = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LAYER_ORDER = [f"M{n}" for n in range(1, 10)]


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


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set()}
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
    return design


def box_of(component, sizes, units):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def plan_value(path, name):
    match = re.search(rf"^set {name} (.*)$", open(path).read(), re.M)
    return match.group(1).strip("{}") if match else None


def trace_chains(design, inputs, outputs):
    """Follow each scan input through SI and QN, buffers and inverters, to a scan output."""
    loads = defaultdict(list)
    drives = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                continue
            master = design["components"].get(component, ("",))[0]
            if pin in ("QN", "Y") and (master.startswith("SDF") or master.startswith(("BUF", "INV", "HB"))):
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
                    if pin == "A" and master.startswith(("BUF", "INV", "HB")) and component in drives:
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


def check_level(level, build, report, sizes, engine_build=None):
    settings = tomllib.load(open(os.path.join("flow", level, "floorplan.toml"), "rb"))
    def_path = os.path.join(build, "placed.def")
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
    boxes = {name: box_of(c, sizes, units) for name, c in macros.items()}
    missing = []
    for name, (x1, y1, x2, y2) in boxes.items():
        if not any(b[0] <= x1 - halo and b[1] <= y1 - halo and b[2] >= x2 + halo and b[3] >= y2 + halo for b in design["blockages"]):
            missing.append(name)
    report.check(not missing, f"each macro has a placement keep-out of {settings['macros']['halo']} um", ", ".join(missing[:3]))
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component[1] is None or component[0] not in sizes:
            continue
        cx1, cy1, cx2, cy2 = box_of(component, sizes, units)
        for mx1, my1, mx2, my2 in boxes.values():
            if cx1 < mx2 + halo and cx2 > mx1 - halo and cy1 < my2 + halo and cy2 > my1 - halo:
                intruders.append(name)
                break
    report.check(not intruders, "no cell inside a macro's keep-out", ", ".join(intruders[:3]))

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

    if level == "pyr_engine":
        outline = settings["outline"]
        # starting utilization of the synthesized cells
        plan = os.path.join(build, "floorplan", "plan.tcl")
        used = float(plan_value(plan, "plan_utilization"))
        target, tolerance = outline["utilization"], outline["utilization_tolerance"]
        report.check(abs(used - target) <= tolerance, f"starting utilization {100 * target:.0f}% within {100 * tolerance:.0f} points",
                     f"{100 * used:.1f}%")
        xs = [r[0] for r in design["rows"]] + [r[2] for r in design["rows"]]
        ys = [r[1] for r in design["rows"]]
        core = (min(xs), min(ys), max(xs), max(ys) + round(outline["row_height"] * units))
        print(f"  note  die {um(die[2]):.2f} x {um(die[3]):.2f} um, rows {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um")

        # pins only on the east edge, the port group at its north end, the clock at its middle
        pins = settings["pins"]
        off = [n for n, e in edge_of.items() if e != pins["edge"]]
        report.check(not off, f"every engine pin on the {pins['edge']} (east) edge", ", ".join(off[:3]))
        group = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in pins["group"])]
        low = die[3] - round((pins["group_length"] + outline["core_margin"] + 0.5) * units)
        outside = [n for n in group if signal_pins[n]["place"] and signal_pins[n]["place"][1] < low]
        ys = [signal_pins[n]["place"][1] for n in group if signal_pins[n]["place"]]
        report.check(group and not outside, f"port group of {len(group)} pins within {pins['group_length']} um of the north end",
                     f"{um(min(ys)):.2f} to {um(max(ys)):.2f} um" if ys else "no pins")
        layers = sorted({l for n in group for l in signal_pins[n]["layers"]})
        report.check(set(layers) == set(pins["layers"]), f"port group spread over {', '.join(pins['layers'])}", ", ".join(layers))
        clock = signal_pins.get(pins["clock"])
        middle = clock and abs(clock["place"][1] - die[3] / 2) <= 2 * units
        report.check(bool(middle), "clock pin at the middle of the east edge",
                     f"y {um(clock['place'][1]):.2f} of {um(die[3]):.2f} um" if clock else "no clock pin")

        # macro columns and their orientations
        macro_cfg = settings["macros"]
        found = [n for n in macros if design["components"][n][0] == macro_cfg["master"]]
        report.check(len(found) == macro_cfg["count"], f"{macro_cfg['count']} {macro_cfg['master']}", f"{len(found)} found")
        columns = sorted({design["components"][n][1] for n in found})
        report.check(len(columns) == macro_cfg["columns"], f"macros in {macro_cfg['columns']} columns", f"{len(columns)} columns")
        wrong = []
        for name in found:
            column = columns.index(design["components"][name][1]) if design["components"][name][1] in columns else 0
            want = ORIENT[macro_cfg["orientations"][min(column, len(macro_cfg["orientations"]) - 1)]]
            if design["components"][name][3] != want:
                wrong.append(f"{name} {design['components'][name][3]}")
        report.check(not wrong, "macro orientation as planned per column (" + ", ".join(macro_cfg["orientations"]) + ")", ", ".join(wrong[:3]))
        report.check(columns and abs(columns[0] - core[0]) <= 1, "first column on the west edge of the core",
                     f"x {um(columns[0]):.2f} um" if columns else "")

    if level == "pyr_top":
        pins = settings["pins"]
        for side, edge in (("north", "top"), ("west", "left"), ("south", "bottom")):
            names = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in pins[side])]
            off = [n for n in names if edge_of.get(n) != edge]
            report.check(names and not off, f"{len(names)} pins of {', '.join(pins[side])} on the {side} edge", ", ".join(off[:3]))

        engines = settings["engines"]
        placed = {}
        for name, orient in zip(engines["instances"], engines["orientations"]):
            component = design["components"].get(name)
            ok = component is not None and component[3] == ORIENT[orient]
            report.check(ok, f"{name} at {orient}", component[3] if component else "missing")
            if component:
                placed[name] = box_of(component, sizes, units)
        if len(placed) == 4:
            west = placed["u_engine1"][1] - placed["u_engine0"][3]
            east = placed["u_engine3"][1] - placed["u_engine2"][3]
            limit = engines["max_channel"]
            report.check(0 < um(west) <= limit and 0 < um(east) <= limit, f"channels between engines at most {limit} um",
                         f"west {um(west):.2f}, east {um(east):.2f} um")
            clock = signal_pins.get(pins["clock"])
            corner = clock and edge_of[pins["clock"]] in ("left", "bottom") and clock["place"][1] <= placed["u_engine0"][1] \
                and clock["place"][0] <= placed["u_engine0"][2]
            report.check(bool(corner), "clock enters at the south-west corner, in the south band",
                         f"({um(clock['place'][0]):.2f}, {um(clock['place'][1]):.2f}) um" if clock else "no clock pin")
            west_pins = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in pins["west"])]
            outside = [n for n in west_pins if signal_pins[n]["place"] and not
                       (placed["u_engine0"][3] <= signal_pins[n]["place"][1] <= placed["u_engine1"][1])]
            report.check(not outside, "west pins within the channel between the west engines", ", ".join(outside[:3]))

    # scan chains: the table of the flow and the stitched nets of the DEF
    scan = settings["scan"]
    table_path = os.path.join(build, "scan_chains.tsv")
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
                if pin == "QN" and component in domain_of or pin == "Y" and master.startswith(("BUF", "INV", "HB")):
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
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_[RL]_1x_*.lef")) + glob.glob("build/kit/lef/*.lef")
    if args.engine:
        lefs += glob.glob(os.path.join(args.engine_views or os.path.join(args.engine, "views"), "*.lef"))
    sizes = lef_sizes(lefs)
    report = Report()
    for level, build in (("pyr_engine", args.engine), ("pyr_top", args.top)):
        if build:
            check_level(level, build, report, sizes, args.engine)
    print(f"check_floorplan: {report.checks - report.misses} passed, {report.misses} failed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())

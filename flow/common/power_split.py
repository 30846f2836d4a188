#!/usr/bin/env python3
"""Power of one level by kind of instance and by unit, from the sign-off's per-instance power file

The per-instance file holds each leaf instance's internal, switching and leakage power at the typical corner, on
the activity of the workload run. The macros' own Liberty power stands apart from the estimate that the sign-off
adds to each macro (power.macro_mw), and a hardened block counts at its own run's power. Kinds come from the final
netlist: the clock network is traced forward from the clock ports through buffers, inverters and clock gates, and
each register's clock pin back to a clock gate (behind a gate) or to the port (an ungated leaf).
"""

import argparse
import collections
import csv
import json
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")

KINDS = ["macros (Liberty)", "macros (estimate)", "hardened blocks", "clock-tree buffers and inverters", "clock gates",
         "registers behind a gate", "registers on an ungated leaf", "hold buffers", "other buffers", "logic",
         "spares", "ties", "fill and taps"]


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = clean(net).replace(" ", "")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin == "rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def is_register(master):
    return master.startswith(("SDF", "DFF", "ASYNC_DFF"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")


def clock_network(cells, loads, ports):
    """Buffers, inverters and clock gates that the clock ports reach, and each register's gate or port"""
    network = set()
    behind_gate = {}
    frontier = [(port, None) for port in ports]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_register(master) and pin == "CLK":
                behind_gate[name] = gate
            elif master.startswith("ICG") and pin == "CLK":
                network.add(name)
                frontier.append((pins.get("GCLK"), name))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                network.add(name)
                frontier.append((pins.get("Y"), gate))
    return network, behind_gate


def unit_of(name, cells, loads, depth):
    parts = name.split(".")
    if len(parts) > 1:
        return ".".join(parts[:depth])
    # a flat name of the layout's repair: the unit of most of its loads
    master, pins = cells.get(name, ("", {}))
    votes = collections.Counter()
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            continue
        for load, _ in loads.get(net, []):
            load_parts = load.split(".")
            if len(load_parts) > 1:
                votes[".".join(load_parts[:depth])] += 1
    return votes.most_common(1)[0][0] if votes else "(level's own buffers)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that the power check read")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="MASTER=MW, the sign-off's estimate for each")
    parser.add_argument("--block-report", nargs="*", default=[], help="MASTER=REPORT.json of a hardened block")
    parser.add_argument("--activity", help="the sign-off's activity/activity.tcl, for the macros' chip enables")
    parser.add_argument("--unit-depth", type=int, default=1)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, help="TSV of the split")
    parser.add_argument("--against", help="an earlier split of the same level, whose cells alone set the aim")
    parser.add_argument("--aim-pct", type=float, default=10.0, help="how far below the earlier cells the cells must be")
    args = parser.parse_args()

    estimates = {item.split("=")[0]: float(item.split("=")[1]) for item in args.macro_mw}
    blocks = {}
    for item in args.block_report:
        master, report = item.split("=", 1)
        figures = json.load(open(report)).get("figures", {})
        if "power_mw" not in figures:
            sys.exit(f"power-split: no power_mw in {report}")
        blocks[master] = figures["power_mw"]

    cells, drivers, loads = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"power-split: no instance read from {args.netlist}")
    network, behind_gate = clock_network(cells, loads, args.clocks)

    duty = {}
    if args.activity:
        for line in open(args.activity):
            match = re.match(r'set "::so::activity\((.*)\.ce_in\)" \{(\S+) (\S+)\}', line)
            if match:
                duty[match.group(1).replace("\\", "")] = float(match.group(3))

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    macros = []
    missing = 0
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows:
        sys.exit(f"power-split: {args.instances} holds no instance")
    for row in rows:
        name, master = row["instance"], row["cell"]
        internal, switching, leakage, total = (float(row[key]) * 1e3 for key in
                                               ("internal_w", "switching_w", "leakage_w", "total_w"))
        leaf = name.split(".")[-1]
        if name not in cells and not master.startswith(("FILLER", "TAP", "DECAP")):
            missing += 1
        if master.startswith("fakeram"):
            kind = "macros (Liberty)"
            if master not in estimates:
                sys.exit(f"power-split: no estimate given for {master}")
            extra = kinds["macros (estimate)"]
            extra[0] += 1
            extra[4] += estimates[master]
            macros.append((name, master, total, estimates[master], duty.get(name)))
        elif master in blocks:
            kind = "hardened blocks"
            total = blocks[master]
        elif master.startswith(("FILLER", "TAP", "DECAP")):
            kind = "fill and taps"
        elif leaf.startswith("spare_"):
            kind = "spares"
        elif master.startswith("TIE"):
            kind = "ties"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif name in network:
            kind = "clock-tree buffers and inverters"
        elif is_register(master):
            kind = "registers behind a gate" if behind_gate.get(name) else "registers on an ungated leaf"
        elif leaf.startswith("hold"):
            kind = "hold buffers"
        elif is_buffer(master):
            kind = "other buffers"
        else:
            kind = "logic"
        entry = kinds[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind not in ("fill and taps",):
            if kind == "clock-tree buffers and inverters":
                unit = "clock tree"
            elif kind == "hardened blocks":
                unit = name
            else:
                unit = unit_of(name, cells, loads, args.unit_depth)
            units[unit][0] += 1
            units[unit][1] += total + (estimates.get(master, 0.0) if master.startswith("fakeram") else 0.0)
    if missing:
        sys.exit(f"power-split: {missing} instances of the power file are not in {args.netlist}")

    level = sum(entry[4] for entry in kinds.values())
    cells_alone = sum(entry[4] for kind, entry in kinds.items()
                      if kind not in ("macros (Liberty)", "macros (estimate)", "hardened blocks"))
    with open(args.out, "w") as out:
        out.write(f"# power of {args.name} by kind and unit, in mW, from {args.instances} and {args.netlist}\n")
        out.write("section\tname\tcount\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for kind in KINDS:
            entry = kinds.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
            out.write(f"kind\t{kind}\t{entry[0]}\t{entry[1]:.4f}\t{entry[2]:.4f}\t{entry[3]:.4f}\t{entry[4]:.4f}\n")
        for unit, entry in sorted(units.items(), key=lambda item: -item[1][1]):
            out.write(f"unit\t{unit}\t{entry[0]}\t-\t-\t-\t{entry[1]:.4f}\n")
        out.write("section\tname\tmaster\tliberty_mw\testimate_mw\tenable_share\ttotal_mw\n")
        for name, master, liberty, estimate, enable_duty in macros:
            share = "-" if enable_duty is None else f"{enable_duty:.4f}"
            out.write(f"macro\t{name}\t{master}\t{liberty:.4f}\t{estimate:.4f}\t{share}\t{liberty + estimate:.4f}\n")
        out.write(f"total\tcells alone\t-\t-\t-\t-\t{cells_alone:.4f}\n")
        out.write(f"total\tlevel\t-\t-\t-\t-\t{level:.4f}\n")
    print(f"power-split: {args.name}: level {level:.2f} mW, cells alone {cells_alone:.3f} mW; wrote {args.out}")
    for kind in KINDS:
        entry = kinds.get(kind)
        if entry and entry[4] > 0:
            print(f"  {kind:34s} {entry[0]:6d} {entry[4]:9.3f} mW")

    # Hold the cells alone to the aim below an earlier split
    if args.against:
        earlier = None
        for line in open(args.against):
            words = line.rstrip("\n").split("\t")
            if words[:2] == ["total", "cells alone"]:
                earlier = float(words[-1])
        if earlier is None:
            sys.exit(f"power-split: no cells-alone total in {args.against}")
        change = 100.0 * (cells_alone - earlier) / earlier
        verdict = "PASS" if change <= -args.aim_pct else "FAIL"
        print(f"power-split: {args.name}: cells alone {cells_alone:.3f} mW against {earlier:.3f} mW, {change:+.1f}% "
              f"(limit -{args.aim_pct:g}%) {verdict}")
        if verdict == "FAIL":
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

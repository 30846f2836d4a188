#!/usr/bin/env python3
"""Two solvers' runs of the flat drop side by side: sources, current, resistors and worst drop of each rail"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import common  # noqa: E402
from common import CheckError, need, run  # noqa: E402

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
UNITS = [1000]
MACRO_PREFIX = "fakeram"
NODE = re.compile(r"(ITerm)?Node_(\w+?)_(-?\d+)_(-?\d+)$")


def powers(folder):
    table = {}
    for number, line in enumerate(open(need(os.path.join(folder, "powers.tsv"), "power list")), 1):
        try:
            name, watts = line.rstrip("\n").split("\t")
            table[name] = float(watts)
        except ValueError:
            raise CheckError(f"{folder}/powers.tsv:{number} can't be read")
    return table


def feeds(folder, net):
    points = []
    for line in open(need(os.path.join(folder, f"{net}.vsrc"), "feed points")):
        x, y, size = (float(word) for word in line.split(",")[:3])
        points.append((x, y, size))
    return points


def network(path):
    """Figures of one rail's network as its solver wrote it"""
    layers = collections.Counter()
    ohms = collections.defaultdict(float)
    sources = []
    sinks = collections.defaultdict(float)
    instance = None
    for line in open(need(path, "network")):
        kind = line[:1]
        if kind == "R":
            words = line.split()
            ends = [NODE.match(word) for word in words[1:3]]
            if not all(ends) or not words[3].startswith("R="):
                raise CheckError(f"{path}: unreadable resistor {line.strip()!r}")
            a, b = ends[0].group(2), ends[1].group(2)
            name = a if a == b else f"{min(a, b)}-{max(a, b)}"
            if ends[0].group(1) or ends[1].group(1):
                name += " pin"
            layers[name] += 1
            ohms[name] += float(words[3][2:])
        elif kind == "V":
            found = NODE.match(line.split()[1])
            if not found:
                raise CheckError(f"{path}: unreadable source {line.strip()!r}")
            sources.append((int(found.group(3)) / UNITS[0], int(found.group(4)) / UNITS[0]))
        elif kind == "I":
            if instance is None:
                raise CheckError(f"{path}: a current of no cell")
            sinks[instance] += abs(float(line.split()[-1]))
        elif line.startswith("* Sink for "):
            instance = line[11:].strip().rsplit("/", 1)[0].replace("\\", "")
    if not layers or not sources:
        raise CheckError(f"{path} holds no network")
    return layers, ohms, sources, sinks


def macros(path):
    """Names of the merged block's macros, from the merge's instance list"""
    with open(need(path, "instance list")) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, [None])[:4] != ["instance", "part", "source", "cell"]:
            raise CheckError(f"{path} is no instance list of the merge")
        return {row[0] for row in reader if row[3].startswith(MACRO_PREFIX)}


def worst(path, net, supply, skip=frozenset()):
    """Worst drop of the voltage file over all its cells but those skipped: (V, cell, x, y)"""
    found = None
    with open(need(path, f"{net} voltage file")) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise CheckError(f"{path} has no header {HEADER}")
        for row in reader:
            drop = supply - float(row[5]) if net == "VDD" else float(row[5])
            name = row[0].replace("\\", "")
            if name not in skip and (found is None or drop > found[0]):
                found = (drop, name, float(row[3]), float(row[4]))
    if found is None:
        raise CheckError(f"{path} has no voltages")
    return found


def judge(verdict, args):
    names = args.names
    memories = macros(args.instances or os.path.join(args.runs[0], os.pardir, "merge", "instances.tsv"))
    table = powers(args.runs[0])
    if powers(args.runs[1]) != table:
        raise CheckError("the two runs set different powers")
    set_current = sum(table.values()) / args.supply
    for net in ("VDD", "VSS"):
        points = feeds(args.runs[0], net)
        if feeds(args.runs[1], net) != points:
            raise CheckError(f"the two runs have different {net} feed points")
        figures = []
        for folder in args.runs:
            layers, ohms, sources, sinks = network(os.path.join(folder, f"{net}.sp"))
            tol = 1e-6
            reached = sum(1 for x, y, size in points
                          if any(abs(sx - x) <= size / 2 + tol and abs(sy - y) <= size / 2 + tol for sx, sy in sources))
            off = sum(1 for name, watts in table.items()
                      if abs(sinks.get(name, 0.0) - watts / args.supply) > 1e-3 * watts / args.supply + 1e-15)
            voltages = os.path.join(folder, f"{net}.voltage.csv")
            figures.append(dict(layers=layers, ohms=ohms, sources=len(sources), reached=reached,
                                drawn=sum(sinks.values()), off=off, worst=worst(voltages, net, args.supply),
                                cells=worst(voltages, net, args.supply, memories)))
        for name, entry in zip(names, figures):
            drop, cell, x, y = entry["worst"]
            print(f"drop-solvers: {net} {name}: {entry['sources']} source nodes on {entry['reached']} of {len(points)} "
                  f"feed points; {entry['drawn']:.6f} A drawn ({set_current:.6f} A set, {entry['off']} cells off); "
                  f"worst {drop / args.supply * 100:.3f}% ({drop * 1e3:.2f} mV) at {cell} ({x:.3f}, {y:.3f})",
                  flush=True)
            drop, cell, x, y = entry["cells"]
            print(f"drop-solvers: {net} {name}: worst standard cell {drop / args.supply * 100:.3f}% "
                  f"({drop * 1e3:.2f} mV) at {cell} ({x:.3f}, {y:.3f})", flush=True)
        for layer in sorted(set(figures[0]["layers"]) | set(figures[1]["layers"]),
                            key=lambda name: [int(n) for n in re.findall(r"\d+", name)] + [" pin" in name]):
            cells = [f"{entry['layers'][layer]:8d} x {entry['ohms'][layer] / max(entry['layers'][layer], 1):8.4f} ohm"
                     for entry in figures]
            print(f"drop-solvers: {net} resistors {layer:10s} {names[0]} {cells[0]}   {names[1]} {cells[1]}",
                  flush=True)
        for name, entry in zip(names, figures):
            verdict.measure(f"{net} current of {name}", f"{entry['drawn']:.6f} A, {entry['off']} cells off the table",
                            f"{set_current:.6f} A", abs(entry["drawn"] - set_current) <= 1e-3 * set_current
                            and entry["off"] == 0)
        # The solvers model a macro's pins each in its own way, which moves the macros more than the standard cells
        for key, label, limit in (("cells", "worst standard cell", args.cell_gap), ("worst", "worst cell", args.gap)):
            gap = (figures[1][key][0] - figures[0][key][0]) / args.supply * 100
            verdict.measure(f"{net} {label}, {names[1]} less {names[0]}", f"{gap:+.3f}% of the supply",
                            f"{limit:g}%", abs(gap) <= limit)
    return verdict.finish(f"{names[0]} {args.runs[0]} against {names[1]} {args.runs[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs=2, help="two solve folders of the flat drop (DROP_WORK/flat-drop)")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--supply", type=float, default=0.7, help="V")
    parser.add_argument("--cell-gap", type=float, default=0.1, help="%% of the supply between the worst standard cells")
    parser.add_argument("--gap", type=float, default=0.2, help="%% of the supply between the worst cells, macros too")
    parser.add_argument("--instances", help="the merge's instances.tsv; default: beside the first run's folder")
    parser.add_argument("--units", type=int, default=1000, help="database units per um of the merged layout")
    parser.add_argument("--results", default=common.RESULTS)
    parser.add_argument("--name", default="drop-solvers")
    args = parser.parse_args()
    common.RESULTS = args.results
    UNITS[0] = args.units
    return run(args.name, lambda verdict: judge(verdict, args))


if __name__ == "__main__":
    sys.exit(main())

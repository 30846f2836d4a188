#!/usr/bin/env python3
"""Static drop of the engine and the top's own part"""

import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import PHYSICAL, CheckError, need, run  # noqa: E402

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# Reports round a drop to five digits and a power to two decimals
REPORT_PCT = 0.002
REPORT_MW = 0.006


def load(path, what):
    try:
        return json.load(open(need(path, what)))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is no JSON: {error}")


def ir_check(path, report):
    ir = report.get("checks", {}).get("ir")
    if ir is None or "ir" in report.get("not_run", []):
        raise CheckError(f"{path} has no ir check; run the sign-off's ir check on the final layout")
    return ir


def figure(path, name, *places):
    """A figure of the first check or report that has it"""
    for place in places:
        value = place.get("figures", {}).get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            return float(value)
    raise CheckError(f"{path} has no {name} figure")


def drops(path, report):
    """Drop in percent of each supply net, from a sign-off report"""
    ir = ir_check(path, report)
    worst = figure(path, "ir_drop_pct", ir, report)
    nets = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        found = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not found:
            raise CheckError(f"{path}: no drop in item {item['name']}: {item.get('text')!r}")
        nets[item["name"].split("/", 1)[1]] = float(found.group(1))
    if not nets:
        raise CheckError(f"{path} gives no drop per supply net")
    if abs(max(nets.values()) - worst) > 1e-3:
        raise CheckError(f"{path}: the worst net's drop {max(nets.values())} is not ir_drop_pct {worst}")
    return nets


def supply(path, report):
    """Nominal supply in volts, as the report's drop in mV over its drop in percent"""
    ir = ir_check(path, report)
    millivolts = figure(path, "ir_drop_mv", ir, report)
    percent = figure(path, "ir_drop_pct", ir, report)
    if percent <= 0:
        raise CheckError(f"{path}: a drop of {percent}% gives no supply")
    return millivolts / percent / 10


def net_level(folder, net):
    """Level of a net in the solve, from the solver's log"""
    path = need(os.path.join(folder, f"{net}.log"), f"solver log of {net}")
    for line in open(path, errors="replace"):
        found = re.match(r"\s*Supply voltage\s*:\s*([-+0-9.eE]+)\s*V\s*$", line)
        if found:
            return float(found.group(1))
    raise CheckError(f"{path} gives no supply voltage")


def instance_table(path, cell):
    """Every instance, those of the engine's cell and the physical cells, from the power check's table"""
    known = set()
    names = set()
    physical = set()
    with open(need(path, "instance table of the top's power check"), errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise CheckError(f"{path}: header {header[:2]} is not instance and cell")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            name = fields[0].replace("\\", "")
            known.add(name)
            if fields[1] == cell:
                names.add(name)
            elif PHYSICAL.match(fields[1]):
                physical.add(name)
    if not names:
        raise CheckError(f"{path} has no instance of {cell}")
    return known, names, physical


def engine_power(path, report, cell):
    """Power that the top's solve gives each engine, from its power check's note"""
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    for note in notes:
        found = re.match(rf"each {re.escape(cell)} counts with the ([0-9.]+) mW of its own run", note)
        if found:
            return float(found.group(1))
    raise CheckError(f"{path}: the power check does not say what {cell} counts with")


def solve(path, net, level, nominal, known, engines, physical):
    """Worst drop in percent of the engine nodes and of every other instance"""
    nodes = {}
    worst = None
    rows = 0
    with open(need(path, f"voltage file of {net}"), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: header {header} is not {HEADER}")
        for row in reader:
            if len(row) != len(HEADER):
                raise CheckError(f"{path}:{reader.line_num}: {len(row)} fields, not {len(HEADER)}")
            instance, terminal, layer = row[0].replace("\\", ""), row[1], row[2]
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CheckError(f"{path}:{reader.line_num}: unparsed row {','.join(row)!r}")
            if terminal != net or not layer or instance not in known:
                raise CheckError(f"{path}:{reader.line_num}: not a terminal on {net} of an instance in the power check's table: {','.join(row)!r}")
            rows += 1
            node = (abs(volts - level) / nominal * 100, instance, layer, x, y)
            if instance in engines:
                if instance in nodes:
                    raise CheckError(f"{path}: {instance} has more than one node")
                nodes[instance] = node
            elif worst is None or (node[0], instance not in physical) > (worst[0], worst[1] not in physical):
                worst = node
    if worst is None:
        raise CheckError(f"{path} has no node outside the engines")
    missing = sorted(engines - set(nodes))
    if missing:
        raise CheckError(f"{path} has no node of {', '.join(missing)}")
    return rows, nodes, worst


def located(node):
    return f"{node[1]} on {node[2]} at ({node[3]:.3f}, {node[4]:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-report", default="build/signoff/pyr_engine/report.json")
    parser.add_argument("--top-report", default="build/signoff/pyr_top/report.json")
    parser.add_argument("--top-ir", default="build/signoff/pyr_top/ir", help="the ir folder of the top's run")
    parser.add_argument("--instances", help="the power check's instance table; default: power/instances.tsv beside the ir folder")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply, engine and top together")
    parser.add_argument("--top-limit", type=float, default=1.5, help="percent of the supply, the top's own cells")
    parser.add_argument("--name", default="ir-sum")
    args = parser.parse_args()
    instances_path = args.instances or os.path.join(os.path.dirname(os.path.normpath(args.top_ir)), "power", "instances.tsv")

    def body(verdict):
        engine_report = load(args.engine_report, "engine sign-off report")
        top_report = load(args.top_report, "top sign-off report")
        cell = engine_report.get("top") or engine_report.get("name")
        if not cell:
            raise CheckError(f"{args.engine_report} names no design")

        # Read the engine's own drop and the top's figures
        engine = drops(args.engine_report, engine_report)
        top = drops(args.top_report, top_report)
        for path, report, nets in ((args.engine_report, engine_report, engine), (args.top_report, top_report, top)):
            notes = "; ".join(ir_check(path, report).get("notes", []))
            print(f"{args.name}: reads {path}: " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(nets.items()))
                  + (f" ({notes})" if notes else ""), flush=True)
        rails = sorted(set(engine) | set(top))
        for rail in rails:
            for path, nets in ((args.engine_report, engine), (args.top_report, top)):
                if rail not in nets:
                    raise CheckError(f"no drop for {rail} in {path}")

        # Take the supply from both reports, and see that the solver used it
        nominal = supply(args.top_report, top_report)
        engine_nominal = supply(args.engine_report, engine_report)
        if abs(engine_nominal - nominal) > 0.005 * nominal:
            raise CheckError(f"the engine's supply {engine_nominal:.4f} V is not the top's {nominal:.4f} V")
        levels = {rail: net_level(args.top_ir, rail) for rail in rails}
        for rail, level in levels.items():
            if min(abs(level), abs(level - nominal)) > 0.005 * nominal:
                raise CheckError(f"{rail} stands at {level} V in the solve, neither 0 nor the supply {nominal:.4f} V")
        print(f"{args.name}: supply {nominal:.4f} V (ir_drop_mv over ir_drop_pct of both reports); "
              + ", ".join(f"{rail} at {level:g} V in the solve" for rail, level in levels.items()), flush=True)

        # Check that the top's solve drew the engine's own power
        known, engines, physical = instance_table(instances_path, cell)
        drawn = engine_power(args.top_report, top_report, cell)
        own = figure(args.engine_report, "power_mw", engine_report, engine_report.get("checks", {}).get("power", {}))
        if abs(drawn - own) > REPORT_MW:
            raise CheckError(f"the top's solve gives each {cell} {drawn} mW, not the {own:.3f} mW of {args.engine_report}")
        print(f"{args.name}: reads {instances_path}: {len(engines)} of {len(known)} instances are {cell} ({', '.join(sorted(engines))}), "
              f"each drawing {drawn} mW in the top's solve, as in the engine's own run", flush=True)

        # Split each rail's nodes into the engines' and the rest
        shares = {}
        for rail in rails:
            path = os.path.join(args.top_ir, f"{rail}.voltage.csv")
            rows, nodes, worst = solve(path, rail, levels[rail], nominal, known, engines, physical)
            overall = max([worst] + list(nodes.values()))
            if abs(overall[0] - top[rail]) > REPORT_PCT:
                raise CheckError(f"{path}: the worst drop {overall[0]:.4f}% is not the report's {top[rail]}%; the folder is not that run's")
            layers = sorted({node[2] for node in nodes.values()} | {worst[2]})
            print(f"{args.name}: reads {path}: {rows} nodes, each an instance's terminal ({', '.join(layers)}), "
                  f"so it gives no node of the top's grid", flush=True)
            heaviest = max(nodes.values())
            print(f"{args.name}: {rail} leaves out the {len(nodes)} {cell} nodes, up to {heaviest[0]:.3f}% at {located(heaviest)}: "
                  f"the solve gives each engine one node, on {heaviest[2]} although its supply pins lie above, so that node's drop "
                  f"is not the grid's at the pins, and the engine's own run covers the drop below them", flush=True)
            print(f"{args.name}: {rail} leaves out the top's grid over the engines' pins, which no voltage file gives", flush=True)
            print(f"{args.name}: {rail} keeps the top's other {rows - len(nodes)} nodes, shared macros and physical cells included; "
                  f"worst {worst[0]:.3f}% at {located(worst)}", flush=True)
            shares[rail] = worst[0]

        # Judge the top's share and the sum per rail
        for rail in rails:
            verdict.measure(f"{rail} drop of the top's own cells", f"{shares[rail]:.3f}%", f"{args.top_limit:g}%",
                            shares[rail] <= args.top_limit)
            total = engine[rail] + shares[rail]
            verdict.measure(f"{rail} drop of engine and top", f"{total:.3f}% ({engine[rail]:.3f} + {shares[rail]:.3f})",
                            f"{args.limit:g}%", total <= args.limit)
        return verdict.finish(f"{len(rails)} rails, the engine's own drop and the top's own cells; "
                              "the engine nodes and the top's grid over the engines' pins left out")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Merged routed block of the top and its engines"""

import argparse
import json
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, need, run  # noqa: E402
from merge_def import (ORIENTATIONS, SUPPLIES, Levels, level_arguments, lef_arguments, mirrors_safely,  # noqa: E402
                       net_tokens, segment_text, statements, via_definition, wirings, write_figures)

TOP_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
ENGINE_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS")
NET_KEYWORDS = ("USE", "NONDEFAULTRULE")
MIRRORS = ("N", "S", "FN", "FS")


def parse_net(statement):
    """Signal net statement: name, connections, attributes and the wiring as tokens"""
    tokens, name, connections, at = net_tokens(statement, "net")
    for connection in connections:
        if len(connection) != 2:
            raise CheckError(f"unreadable connection in net {name}: ( {' '.join(connection)} )")
    connections = [tuple(connection) for connection in connections]
    attributes = []
    while tokens[at] == "+" and tokens[at + 1] in NET_KEYWORDS:
        attributes.append((tokens[at + 1], tokens[at + 2]))
        at += 3
    wiring = tokens[at:-1]
    if wiring and wiring[:2] != ["+", "ROUTED"]:
        raise CheckError(f"net {name} has an unsupported part near: {' '.join(wiring[:8])}")
    return name, connections, attributes, wiring


def parse_routing(name, wiring):
    """Wire segments of a net: [layer, options, items], each item a point, via or patch"""
    segments = []
    at = 2 if wiring else 0
    current = None
    last = None
    while at < len(wiring):
        token = wiring[at]
        if token == "NEW":
            current = None
            at += 1
            continue
        if current is None:
            current = [token, [], []]
            segments.append(current)
            at += 1
            while at < len(wiring) and wiring[at] in ("TAPER", "TAPERRULE", "STYLE"):
                width = 1 if wiring[at] == "TAPER" else 2
                current[1].extend(wiring[at:at + width])
                at += width
            continue
        if token == "(":
            end = wiring.index(")", at)
            values = wiring[at + 1:end]
            if len(values) not in (2, 3):
                raise CheckError(f"unreadable point in net {name}: {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            current[2].append(("point", x, y, values[2:]))
            at = end + 1
        elif token == "RECT":
            if wiring[at + 1] != "(" or wiring[at + 6] != ")":
                raise CheckError(f"unreadable patch in net {name}")
            current[2].append(("rect", *(int(value) for value in wiring[at + 2:at + 6])))
            at += 7
        elif token == "VIRTUAL":
            end = wiring.index(")", at)
            x, y = (int(value) for value in wiring[at + 2:end])
            last = (x, y)
            current[2].append(("virtual", x, y))
            at = end + 1
        elif token == "MASK":
            current[2].append(("mask", wiring[at + 1]))
            at += 2
        elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", token):
            if at + 1 < len(wiring) and wiring[at + 1] in ORIENTATIONS:
                raise CheckError(f"net {name} turns via {token}, which the merge does not support")
            current[2].append(("via", token))
            at += 1
        else:
            raise CheckError(f"unsupported wiring in net {name} near: {' '.join(wiring[at:at + 8])}")
    return segments


def routing_text(segments, placement=None, rename=None):
    """Wiring lines of a net, mapped into the parent where a placement is given"""
    lines = []
    for layer, options, items in segments:
        words = [layer] + options
        for item in items:
            kind = item[0]
            if kind == "point":
                x, y = placement.point(item[1], item[2]) if placement else item[1:3]
                words.append("( " + " ".join([str(x), str(y)] + list(item[3])) + " )")
            elif kind == "virtual":
                x, y = placement.point(item[1], item[2]) if placement else item[1:3]
                words.append(f"VIRTUAL ( {x} {y} )")
            elif kind == "rect":
                box = item[1:]
                if placement:
                    (ax, ay), (bx, by) = placement.turn(box[0], box[1]), placement.turn(box[2], box[3])
                    box = (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
                words.append("RECT ( " + " ".join(str(value) for value in box) + " )")
            elif kind == "mask":
                words.append(f"MASK {item[1]}")
            else:
                words.append(rename.get(item[1], item[1]) if rename else item[1])
        lines.append(" ".join(words))
    return lines


def net_text(name, connections, attributes, wiring_lines):
    head = f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    head += "".join(f" + {key} {value}" for key, value in attributes)
    if not wiring_lines:
        return head + " ;"
    body = "\n".join(("      + ROUTED " if index == 0 else "      NEW ") + line
                     for index, line in enumerate(wiring_lines))
    return head + "\n" + body + " ;"


class Groups:
    """Union of the top's nets with the engines' port nets that they meet"""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def check_vias(segments, vias, tech, mirrored, where):
    for _, _, items in segments:
        for item in items:
            if item[0] != "via":
                continue
            rectangles, centred = via_definition(item[1], vias, tech, where)
            if mirrored and not mirrors_safely(rectangles, centred):
                raise CheckError(f"via {item[1]} of {where} is not symmetric, so a mirrored engine would misplace it")


def merge(args):
    start = time.time()
    levels = Levels(args, TOP_SECTIONS, ENGINE_SECTIONS, "merge-block")
    sizes, tech, units = levels.sizes, levels.tech, levels.units
    top, engine = levels.top, levels.engine
    top_rules = [statement for statement in statements(top["NONDEFAULTRULES"])]
    engine_rules = [statement for statement in statements(engine["NONDEFAULTRULES"])]
    if sorted(engine_rules) != sorted(top_rules) and engine_rules:
        raise CheckError("the engine's non-default rules differ from the top's")

    # Place every engine by its origin and orientation
    top_lines = [f"    {statement}" for statement, _, _, _ in
                 levels.top_cells(MIRRORS, "engine {name} is not placed, or turned by {turn}")]
    placements = levels.placements

    # Copy the engine's cells into each engine, renamed under its instance
    engine_cells = levels.engine_cells()
    engine_lines = []
    outside = 0
    for _, _, _, _, within, line in levels.copies(engine_cells):
        if not within:
            outside += 1
        engine_lines.append(line)
    if outside:
        raise CheckError(f"{outside} engine cells lie outside their engine's outline")

    # Join the via definitions
    _, engine_vias, via_lines, rename = levels.join_vias()
    mirrored = any(placement.orientation != "N" for placement in placements.values())

    # Read the engine's signal nets and their wiring once
    print("merge-block: reading the engine's nets", flush=True)
    engine_nets = []
    port_nets = {}
    wire_count = 0
    for statement in statements(engine["NETS"]):
        name, connections, attributes, wiring = parse_net(statement)
        ports = [pin for instance, pin in connections if instance == "PIN"]
        cells = [(instance, pin) for instance, pin in connections if instance != "PIN"]
        segments = parse_routing(name, wiring)
        check_vias(segments, engine_vias, tech, mirrored, f"engine net {name}")
        wire_count += len(segments)
        for port in ports:
            if port in port_nets:
                raise CheckError(f"engine port {port} is on two nets")
            port_nets[port] = len(engine_nets)
        engine_nets.append((name, cells, attributes, segments, ports))

    # Join each top net with the engine nets on the engine pins that it meets
    groups = Groups()
    top_nets = []
    for statement in statements(top["NETS"]):
        name, connections, attributes, wiring = parse_net(statement)
        top_nets.append((name, connections, attributes, wiring))
        groups.find(("top", name))
        for instance, pin in connections:
            if instance in placements:
                if pin not in port_nets:
                    raise CheckError(f"top net {name} meets {instance}/{pin}, which is no port of the engine's nets")
                groups.join(("top", name), ("engine", instance, port_nets[pin]))
    members = {}
    for key in list(groups.parent):
        members.setdefault(groups.find(key), []).append(key)

    # Write each top net with the engine nets that it took in; the first top net of a group names it
    net_lines = []
    taken = set()
    joined_top = []
    port_count = 0
    for name, connections, attributes, wiring in top_nets:
        group = members[groups.find(("top", name))]
        tops = [key[1] for key in group if key[0] == "top"]
        if tops[0] != name:
            continue
        if len(tops) > 1:
            joined_top.append(tops)
        names = set(tops)
        lines = []
        merged_connections = []
        merged_attributes = attributes
        for other in top_nets if len(tops) > 1 else [(name, connections, attributes, wiring)]:
            if other[0] not in names:
                continue
            merged_connections += [(instance, pin) for instance, pin in other[1] if instance not in placements]
            lines += routing_text(parse_routing(other[0], other[3]))
        for key in sorted(item for item in group if item[0] == "engine"):
            _, prefix, index = key
            taken.add((prefix, index))
            port_count += 1
            _, cells, _, segments, _ = engine_nets[index]
            merged_connections += [(f"{prefix}/{instance}", pin) for instance, pin in cells]
            lines += routing_text(segments, placements[prefix], rename)
        net_lines.append(net_text(name, merged_connections, merged_attributes, lines))

    # Write the engines' own nets, renamed under each instance
    alone = 0
    for prefix, placement in sorted(placements.items()):
        for index, (name, cells, attributes, segments, ports) in enumerate(engine_nets):
            if (prefix, index) in taken:
                continue
            if ports:
                alone += 1
            net_lines.append(net_text(f"{prefix}/{name}", [(f"{prefix}/{instance}", pin) for instance, pin in cells],
                                      attributes, routing_text(segments, placement, rename)))

    # Supply nets: the top's wiring with each engine's added
    top_supplies = {name: (connections, use, segments)
                    for name, connections, use, segments in wirings(top["SPECIALNETS"])}
    engine_supplies = {}
    for name, _, _, segments in wirings(engine["SPECIALNETS"]):
        engine_supplies[name] = segments
        for segment in segments:
            vias = [("via", item[1]) for item in segment[3] if item[0] == "via"]
            check_vias([(None, None, vias)], engine_vias, tech, mirrored, f"engine supply {name}")
    if sorted(top_supplies) != sorted(SUPPLIES) or sorted(engine_supplies) != sorted(SUPPLIES):
        raise CheckError(f"the special nets of both levels must be exactly {SUPPLIES}: "
                         f"{sorted(top_supplies)} and {sorted(engine_supplies)}")
    supply_lines = []
    for net in SUPPLIES:
        connections, use, segments = top_supplies[net]
        text = f"    - {net} " + " ".join("( " + " ".join(c) + " )" for c in connections) + f" + USE {use}\n"
        parts = [segment_text(segment) for segment in segments]
        for prefix, placement in sorted(placements.items()):
            parts += [segment_text(segment, placement, rename) for segment in engine_supplies[net]]
        text += "\n".join(("      + ROUTED " if index == 0 else "      NEW ") + part for index, part in enumerate(parts))
        supply_lines.append(text + " ;")

    # Write the merged DEF: the top's header, pins and blockages with the merged sections
    print(f"merge-block: writing {args.out}", flush=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    pins = list(statements(top["PINS"]))
    blockages = list(statements(top["BLOCKAGES"]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(levels.top_header) + "\n")
        handle.write(f"VIAS {len(via_lines)} ;\n" + "\n".join(via_lines) + "\nEND VIAS\n")
        if top_rules:
            handle.write(f"NONDEFAULTRULES {len(top_rules)} ;\n" + "\n".join(f"    {rule}" for rule in top_rules)
                         + "\nEND NONDEFAULTRULES\n")
        handle.write(f"COMPONENTS {len(top_lines) + len(engine_lines)} ;\n")
        handle.write("\n".join(top_lines + engine_lines) + "\nEND COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n" + "\n".join(f"    {pin}" for pin in pins) + "\nEND PINS\n")
        if blockages:
            handle.write(f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(f"    {item}" for item in blockages)
                         + "\nEND BLOCKAGES\n")
        handle.write(f"SPECIALNETS {len(supply_lines)} ;\n" + "\n".join(supply_lines) + "\nEND SPECIALNETS\n")
        handle.write(f"NETS {len(net_lines)} ;\n" + "\n".join(net_lines) + "\nEND NETS\nEND DESIGN\n")

    macros = sum(1 for line in top_lines + engine_lines
                 if sizes.get(line.split()[2], (0, 0, ""))[2].startswith("BLOCK"))
    figures = {
        "engines": {name: {"origin_um": [p.origin[0] / units, p.origin[1] / units], "orientation": p.orientation}
                    for name, p in sorted(placements.items())},
        "cells": {"top": len(top_lines), "each_engine": len(engine_cells), "merged": len(top_lines) + len(engine_lines),
                  "macros": macros},
        "left_out": {f"{level} {master}": count for (level, master), count in levels.dropped.items()},
        "nets": {"top": len(top_nets), "each_engine": len(engine_nets), "merged": len(net_lines),
                 "engine_port_nets_joined": port_count, "engine_port_nets_alone": alone,
                 "top_nets_joined_through_an_engine": joined_top},
        "engine_wire_segments": wire_count,
        "renamed_vias": rename,
        "seconds": round(time.time() - start, 1),
    }
    print(f"merge-block: wrote {len(top_lines) + len(engine_lines)} cells ({len(top_lines)} of the top, "
          f"{len(engine_cells)} in each engine) and {len(net_lines)} nets, {port_count} engine port nets joined "
          f"to the top's, {alone} left alone, in {figures['seconds']} s", flush=True)
    return figures


# Judging the merged timing runs

def read_table(path, columns):
    """Rows of a tab-separated table that ends with its closing 'end' line"""
    need(path, "table")
    rows = []
    closed = None
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:len(columns)] != columns:
            raise CheckError(f"{path}: header {head}, not {columns}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if words[0] == "end":
                closed = words[1:]
                break
            if len(words) != len(head):
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            rows.append(dict(zip(head, words)))
    if closed is None:
        raise CheckError(f"{path}: no closing line")
    return rows, closed


def real(value, where):
    try:
        number = float(value)
    except ValueError:
        raise CheckError(f"{where}: {value!r} is no number")
    if not math.isfinite(number) or abs(number) > 1e9:
        raise CheckError(f"{where}: {value} is no timed figure")
    return number


def judge_timing(verdict, args):
    for mode in args.modes:
        path = os.path.join(args.runs, mode, "summary.tsv")
        rows, _ = read_table(path, ["setting", "mode", "corner", "setup_wns_ps", "hold_wns_ps", "setup_tns_ps",
                                    "hold_tns_ps"])
        found = {(row["setting"], row["corner"]): row for row in rows if row["mode"] == mode}
        for setting in args.settings:
            for corner in args.corners:
                row = found.get((setting, corner))
                if row is None:
                    raise CheckError(f"{path} has no row for {setting} at {corner}")
                where = f"{path} {setting} {corner}"
                for kind in ("setup", "hold"):
                    wns = real(row[f"{kind}_wns_ps"], where)
                    tns = real(row[f"{kind}_tns_ps"], where)
                    text = f"WNS {wns:.1f} ps, TNS {tns:.1f} ps"
                    if setting in args.judged:
                        verdict.measure(f"{mode} {corner} {setting} {kind}", text, "WNS at least 0 ps", wns >= 0)
                    else:
                        print(f"{verdict.name}: {mode} {corner} {setting} {kind}: {text} (not judged)", flush=True)
    return verdict.finish(f"merged block, {' '.join(args.modes)} at {' '.join(args.corners)}, "
                          f"settings {' '.join(args.judged)} judged, from {args.runs}")


def judge_clock(verdict, args):
    with open(need(args.merge_summary, "merge summary")) as handle:
        expected = json.load(handle)["cells"]["macros"]
    tables = {}
    for setting in args.settings:
        for corner in args.corners:
            path = os.path.join(args.runs, args.clock_mode, f"clock_{setting}_{corner}.tsv")
            rows, closed = read_table(path, ["sink", "kind", "arrival_ps"])
            if not rows or closed != [str(len(rows))]:
                raise CheckError(f"{path}: {len(rows)} sinks against a closing count {closed}")
            arrivals = {}
            for row in rows:
                arrivals[row["sink"]] = (row["kind"], real(row["arrival_ps"], f"{path} {row['sink']}"))
            tables[(setting, corner)] = arrivals
            memories = sum(1 for kind, _ in arrivals.values() if kind == "macro")
            verdict.measure(f"{setting} {corner} macro clock pins", str(memories), f"{expected}, one for each macro",
                            memories == expected)
            latest = max(arrivals.items(), key=lambda item: item[1][1])
            earliest = min(arrivals.items(), key=lambda item: item[1][1])
            print(f"{verdict.name}: {setting} {corner}: {len(arrivals)} sinks, latest {latest[1][1]:.1f} ps at "
                  f"{latest[0]}, earliest {earliest[1][1]:.1f} ps at {earliest[0]}", flush=True)
            verdict.measure(f"{setting} {corner} insertion", f"{latest[1][1]:.1f} ps", f"{args.insertion_limit:g} ps",
                            latest[1][1] <= args.insertion_limit)
            skew = latest[1][1] - earliest[1][1]
            verdict.measure(f"{setting} {corner} skew", f"{skew:.1f} ps", f"{args.skew_limit:g} ps",
                            skew <= args.skew_limit)
    base = args.settings[0]
    for setting in args.settings[1:]:
        for corner in args.corners:
            first, second = tables[(base, corner)], tables[(setting, corner)]
            if set(first) != set(second):
                raise CheckError(f"{setting} and {base} at {corner} have different sinks "
                                 f"({len(set(first) ^ set(second))} differ)")
            change = max(first, key=lambda sink: abs(second[sink][1] - first[sink][1]))
            print(f"{verdict.name}: {corner}: largest change {base} to {setting}: "
                  f"{second[change][1] - first[change][1]:+.1f} ps at {change}", flush=True)
    count = len(next(iter(tables.values())))
    return verdict.finish(f"{count} sinks of {args.clock} in mode {args.clock_mode}, "
                          f"settings {' '.join(args.settings)} at {' '.join(args.corners)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merging = commands.add_parser("merge")
    level_arguments(merging)
    lef_arguments(merging)
    merging.add_argument("--out", required=True)
    merging.add_argument("--summary", required=True)
    for name in ("timing", "clock"):
        judging = commands.add_parser(name)
        judging.add_argument("--runs", required=True, help="folder with a folder of results for each mode")
        judging.add_argument("--corners", nargs="+", default=["slow", "fast"])
        judging.add_argument("--name", default=f"merged-{name}")
        if name == "timing":
            judging.add_argument("--modes", nargs="+", default=["func", "shift"])
            judging.add_argument("--settings", nargs="+", default=["plain", "off", "on"])
            judging.add_argument("--judged", nargs="+", default=["on"], help="settings whose slack must be 0 or more")
        else:
            judging.add_argument("--clock", default="clk")
            judging.add_argument("--clock-mode", default="func")
            judging.add_argument("--settings", nargs="+", default=["plain", "on"], help="the first is the base")
            judging.add_argument("--merge-summary", required=True, help="the merge's figures, which count the macros")
            judging.add_argument("--skew-limit", type=float, default=100.0, help="ps")
            judging.add_argument("--insertion-limit", type=float, default=600.0, help="ps")
    args = parser.parse_args()
    if args.command == "merge":
        return write_figures(merge, args, "merge-block")
    body = judge_timing if args.command == "timing" else judge_clock
    return run(args.name, lambda verdict: body(verdict, args))


if __name__ == "__main__":
    sys.exit(main())

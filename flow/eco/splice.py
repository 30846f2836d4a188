#!/usr/bin/env python3
"""Splice the ECO's new routes into the layout with its held wiring"""

import argparse
import sys


def sections(path):
    """The DEF's lines, with the entries of its VIAS and NETS sections by name"""
    lines = open(path).read().split("\n")
    spans = {}
    entries = {"VIAS": {}, "NETS": {}}
    current = None
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in entries and current is None:
            current = words[0]
            spans[current] = [index, None]
            continue
        if current and line.startswith("END " + current):
            spans[current][1] = index
            current = None
            continue
        if current is None:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
            entries[current][name] = [line]
        elif name:
            entries[current][name].append(line)
    return lines, spans, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--held", required=True, help="the layout before routing, with its old wiring")
    parser.add_argument("--routed", required=True, help="the scratch layout in which the new nets were routed")
    parser.add_argument("--start", required=True, help="the start layout, whose wiring the held nets must keep")
    parser.add_argument("--touched", required=True, help="the nets that the ECO made or rewired, a name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, spans, held = sections(args.held)
    _, _, routed = sections(args.routed)
    _, _, start = sections(args.start)

    # the nets that the ECO made or rewired take their routes from the scratch layout
    touched = open(args.touched).read().split()
    missing = [name for name in touched if name not in routed["NETS"]]
    if missing:
        sys.exit(f"splice: {len(missing)} rewired nets, such as {missing[0]}, are not in {args.routed}")
    new_routes = {name: routed["NETS"][name] for name in touched}
    missing = [name for name in new_routes if name not in held["NETS"]]
    if missing:
        sys.exit(f"splice: {len(missing)} routed nets, such as {missing[0]}, are not in {args.held}")
    # a net left with one pin, such as the output of a gate whose only load the ECO took, needs no route
    pins = lambda entry: " ".join(entry).split("+")[0].count("(")
    unrouted = [name for name, entry in new_routes.items()
                if pins(entry) > 1 and not any("ROUTED" in line for line in entry)]
    if unrouted:
        sys.exit(f"splice: {len(unrouted)} nets, such as {unrouted[0]}, have no route in {args.routed}")

    # every other net must keep the start's wiring exactly
    changed = [name for name, entry in held["NETS"].items()
               if name not in new_routes and name in start["NETS"] and entry != start["NETS"][name]]
    if changed:
        sys.exit(f"splice: {len(changed)} held nets, such as {changed[0]}, differ from {args.start}")

    # write the held layout with the new routes in place, and any via the router added
    nets = dict(held["NETS"])
    nets.update(new_routes)
    vias = dict(held["VIAS"])
    added_vias = {name: entry for name, entry in routed["VIAS"].items() if name not in vias}
    vias.update(added_vias)
    out = []
    index = 0
    for section in sorted(spans, key=lambda key: spans[key][0]):
        first, last = spans[section]
        out.extend(lines[index:first])
        body = vias if section == "VIAS" else nets
        out.append(f"{section} {len(body)} ;")
        for entry in body.values():
            out.extend(entry)
        index = last
    out.extend(lines[index:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    kept = sum(1 for name in held["NETS"] if name in start["NETS"] and name not in new_routes)
    print(f"splice: {len(new_routes)} nets routed anew, {kept} nets kept as in the start layout, "
          f"{len(added_vias)} vias added; wrote {args.out}")


if __name__ == "__main__":
    main()

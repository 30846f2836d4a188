#!/usr/bin/env python3
"""Spare group within reach of every logic cell"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from layout import Layout, box_distance, center, read_sizes  # noqa: E402

from common import CheckError, need, run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--least-groups", type=int, default=1)
    parser.add_argument("--name", default="spare-distance")
    parser.add_argument("--results")
    args = parser.parse_args()
    return run(args.name, lambda verdict: check(args, verdict))


def check(args, verdict):
    layout = Layout(need(args.def_file, "layout"), read_sizes([need(path, "LEF") for path in args.lef]))
    groups = collections.defaultdict(list)
    logic = []
    for name, cell in layout.standard_cells():
        if name.startswith("spare_"):
            groups[name.rsplit("_", 2)[0]].append(cell)
        else:
            logic.append((name, cell))
    print(f"{args.name}: {len(logic)} logic cells, {sum(map(len, groups.values()))} spare cells "
          f"in {len(groups)} groups, in {args.def_file}", flush=True)
    if not logic:
        raise CheckError(f"no logic cell in {args.def_file}")
    verdict.measure("spare groups", len(groups), f">= {args.least_groups}", len(groups) >= args.least_groups)
    if not groups:
        return verdict.finish("no spare group")

    # each group's extent
    boxes = {}
    for group, cells in groups.items():
        boxes[group] = (min(c["x"] for c in cells), min(c["y"] for c in cells),
                        max(c["x"] + c["width"] for c in cells), max(c["y"] + c["height"] for c in cells))
    widest = max(max(b[2] - b[0], b[3] - b[1]) for b in boxes.values()) / 1000
    print(f"{args.name}: the widest group spans {widest:.2f} um")

    # the nearest group of each logic cell
    worst = (0.0, None, None, None)
    far = 0
    for name, cell in logic:
        point = center(cell)
        distance, group = min((box_distance(point, box), group) for group, box in boxes.items())
        if distance / 1000 > args.reach:
            far += 1
        if distance > worst[0]:
            worst = (distance, name, group, point)
    distance, name, group, point = worst
    print(f"{args.name}: farthest is {name} at ({point[0] / 1000:.2f}, {point[1] / 1000:.2f}) um, nearest {group}")
    verdict.measure("worst distance to a spare group", f"{distance / 1000:.2f} um", f"{args.reach:g} um",
                    distance / 1000 <= args.reach)
    verdict.measure("cells beyond the reach", far, 0, far == 0)
    return verdict.finish(f"{len(logic)} logic cells, {len(groups)} spare groups")


if __name__ == "__main__":
    sys.exit(main())

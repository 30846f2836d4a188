#!/usr/bin/env python3
"""Port slack under the project's and the delivered constraints"""

import argparse
import math
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--work", required=True, help="folder of the slack files of both sessions")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--named", nargs="*", default=[])
parser.add_argument("--limit", type=float, default=1.0, help="largest difference in ps that passes")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_slacks(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_slack: MISS, no slack file {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("port", "endpoint"):
                sys.exit(f"compare_slack: MISS, {path} line {number} is not a slack line: {line.strip()}")
            kind, name, direction, setup, hold = fields
            values = []
            for text in (setup, hold):
                if text in ("INF", "-INF"):
                    values.append(math.inf)
                    continue
                try:
                    values.append(float(text))
                except ValueError:
                    sys.exit(f"compare_slack: MISS, {path} line {number} has the slack '{text}'")
            slacks[(kind, name)] = (direction, *values)
    if not any(kind == "port" for kind, _ in slacks):
        sys.exit(f"compare_slack: MISS, {path} names no port")
    return slacks


def difference(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return abs(first - second)


def worst(slacks, direction, column):
    values = [entry[column] for (kind, _), entry in slacks.items() if kind == "port" and entry[0] == direction]
    return min(values) if values else math.inf


def shown(value):
    return "untimed" if math.isinf(value) else f"{value:.3f}"


rows = []
summary = []
misses = []
for mode in args.modes:
    for corner in args.corners:
        project = read_slacks(os.path.join(args.work, f"project_{mode}_{corner}.tsv"))
        delivered = read_slacks(os.path.join(args.work, f"delivered_{mode}_{corner}.tsv"))
        print(f"compare_slack: {args.level} {mode} {corner}: {len(project)} and {len(delivered)} slacks read")
        # Accept an entry of one session only where it is untimed
        only = [key for key in sorted(set(project) ^ set(delivered))
                if not all(math.isinf(value) for value in (project.get(key) or delivered.get(key))[1:])]
        if only:
            misses.append(f"{mode} {corner}: {len(only)} ports or endpoints are timed in one session only, "
                          f"such as {only[0][1]}")

        # Find the largest difference over every port and endpoint
        largest = {"port": (0.0, ""), "endpoint": (0.0, "")}
        for key in sorted(set(project) & set(delivered)):
            gap = max(difference(project[key][1], delivered[key][1]), difference(project[key][2], delivered[key][2]))
            if gap > largest[key[0]][0]:
                largest[key[0]] = (gap, key[1])
            if gap > args.limit:
                misses.append(f"{mode} {corner}: {key[0]} {key[1]} differs by {gap:.3f} ps "
                              f"(setup {shown(project[key][1])} against {shown(delivered[key][1])}, "
                              f"hold {shown(project[key][2])} against {shown(delivered[key][2])})")
        ports = sum(1 for kind, _ in project if kind == "port")
        endpoints = len(project) - ports
        summary.append(f"{mode:6} {corner:8} largest difference {largest['port'][0]:.3f} ps over {ports} ports, "
                       f"{largest['endpoint'][0]:.3f} ps over {endpoints} endpoints")

        # Take the worst slack of each port direction, then the named ports
        items = [(f"{direction}s, worst", [worst(slacks, direction, 1) for slacks in (project, delivered)],
                  [worst(slacks, direction, 2) for slacks in (project, delivered)]) for direction in ("input", "output")]
        for name in args.named:
            key = ("port", name)
            if key not in project or key not in delivered:
                misses.append(f"{mode} {corner}: the named port {name} is not in both slack files")
                continue
            items.append((name, [project[key][1], delivered[key][1]], [project[key][2], delivered[key][2]]))
        for label, setup, hold in items:
            gap = max(difference(*setup), difference(*hold))
            if gap > args.limit:
                misses.append(f"{mode} {corner}: {label} differs by {gap:.3f} ps")
            rows.append((mode, corner, label, *[shown(value) for value in setup + hold],
                         "-" if math.isinf(gap) else f"{gap:.3f}"))

header = ("mode", "corner", "port", "setup, project", "setup, delivered", "hold, project", "hold, delivered", "difference")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
lines = [f"Port slack of {args.level} in ps under the project's constraints and the delivered ones,",
         "each mode and corner in a session of its own on the final layout and its parasitics", ""]
lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
lines += [""] + summary
lines += ["", f"Result: {'MISS' if misses else 'PASS'}, limit {args.limit:g} ps"] + [f"  {miss}" for miss in misses]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"compare_slack: wrote {args.out}")
if misses:
    sys.exit(f"compare_slack: MISS, {len(misses)} differences over {args.limit:g} ps or unmatched entries")

#!/usr/bin/env python3
"""Broken copies of hand-off views"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["truncate", "shift-delay"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--ps", type=float, default=2.0, help="shift of the first output delay, for shift-delay")
args = parser.parse_args()
os.makedirs(os.path.dirname(args.target) or ".", exist_ok=True)

# Keep the first half of the file, which cuts it inside a group or a record
if args.kind == "truncate":
    with open(args.source, "rb") as handle:
        data = handle.read()
    with open(args.target, "wb") as handle:
        handle.write(data[: len(data) // 2])
    print(f"break_views: wrote {args.target}, the first {len(data) // 2} of {len(data)} bytes of {args.source}")
    sys.exit(0)

# Move the first numbered setup output delay by a few ps
pattern = re.compile(r"^(set_output_delay .*-max )(-?\d+\.\d+)( .*)$")
lines = open(args.source).read().split("\n")
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        moved = float(match.group(2)) + args.ps
        lines[number] = f"{match.group(1)}{moved:.3f}{match.group(3)}"
        break
else:
    sys.exit(f"break_views: {args.source} has no numbered set_output_delay -max")
with open(args.target, "w") as handle:
    handle.write("\n".join(lines))
print(f"break_views: wrote {args.target}, line {number + 1} moved from {match.group(2)} to {moved:.3f} ps")

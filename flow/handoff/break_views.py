#!/usr/bin/env python3
"""Broken copies of hand-off views"""

import argparse
import os
import re
import struct
import sys

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["truncate", "shift-delay", "gds-layer", "gds-outside", "table-instance"])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--ps", type=float, default=2.0, help="shift of the first output delay, for shift-delay")
parser.add_argument("--port", help="port that the shifted output delay must name, for shift-delay; "
                    "the first numbered setup output delay by default")
parser.add_argument("--cell", help="top cell that takes the added shape, for gds-layer and gds-outside; "
                    "the file name without its extension by default")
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

# Rename the instance of the first row of a scan chain or spare table to one that no netlist holds
if args.kind == "table-instance":
    lines = open(args.source).read().split("\n")
    rows = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    header = lines[rows[0]].split("\t") if rows else []
    column = next((header.index(name) for name in ("flop", "cell") if name in header), None)
    if column is None or len(rows) < 2:
        sys.exit(f"break_views: {args.source} has no flop or cell column, or no rows")
    fields = lines[rows[1]].split("\t")
    renamed = fields[column] + "_absent"
    lines[rows[1]] = "\t".join(fields[:column] + [renamed] + fields[column + 1:])
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"break_views: wrote {args.target}, line {rows[1] + 1} names {renamed}")
    sys.exit(0)

# Add one rectangle to the top cell of a GDS: on layer 31/0, which the layer map does not name, inside the die,
# or on M2 (20/0) 1 um left of and below the die's lower left corner at the origin
if args.kind.startswith("gds-"):
    cell = args.cell or os.path.splitext(os.path.basename(args.source))[0]
    layer, corners = {"gds-layer": ((31, 0), (1.0, 1.0, 2.0, 2.0)),
                      "gds-outside": ((20, 0), (-2.0, -2.0, -1.0, -1.0))}[args.kind]
    with open(args.source, "rb") as handle:
        data = handle.read()

    # Walk the records for the database unit and the end of the top cell's structure
    position, unit, structure, insert = 0, None, None, None
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"break_views: {args.source} has a bad record at byte {position}")
        body = data[position + 4:position + length]
        if record == 0x0305:
            # Eight-byte reals in base 16 with an exponent offset by 64; the second gives the unit in meters
            raw = body[8:16]
            unit = (-1 if raw[0] & 0x80 else 1) * int.from_bytes(raw[1:], "big") / 2 ** 56 * 16.0 ** ((raw[0] & 0x7F) - 64)
        elif record == 0x0606:
            structure = body.rstrip(b"\0").decode("ascii", "replace")
        elif record == 0x0700 and structure == cell:
            insert = position
            break
        position += length
    if unit is None or insert is None:
        sys.exit(f"break_views: {args.source} has no UNITS record or no structure {cell}")

    # Write the rectangle as a closed boundary of five points in database units
    scale = 1e-6 / unit
    x1, y1, x2, y2 = (round(value * scale) for value in corners)
    points = b"".join(struct.pack(">ii", x, y) for x, y in ((x1, y1), (x2, y1), (x2, y2), (x1, y2), (x1, y1)))
    element = b"".join(struct.pack(">HH", 4 + len(payload), code) + payload for code, payload in (
        (0x0800, b""), (0x0D02, struct.pack(">h", layer[0])), (0x0E02, struct.pack(">h", layer[1])),
        (0x1003, points), (0x1100, b"")))
    with open(args.target, "wb") as handle:
        handle.write(data[:insert] + element + data[insert:])
    print(f"break_views: wrote {args.target}, {args.source} with a rectangle on {layer[0]}/{layer[1]} from "
          f"({corners[0]}, {corners[1]}) to ({corners[2]}, {corners[3]}) um in {cell}")
    sys.exit(0)

# Move the first numbered setup output delay by a few ps, or the first that names the port. A command may go on
# over lines that end in a backslash, which are searched for the port as well.
pattern = re.compile(r"^(set_output_delay .*-max )(-?\d+\.\d+)( .*)$")
lines = open(args.source).read().split("\n")
for number, line in enumerate(lines):
    match = pattern.match(line)
    if not match:
        continue
    last = number
    while lines[last].endswith("\\") and last + 1 < len(lines):
        last += 1
    if args.port and args.port not in re.split(r"[\s{}\\]+", " ".join(lines[number:last + 1])):
        continue
    moved = float(match.group(2)) + args.ps
    lines[number] = f"{match.group(1)}{moved:.3f}{match.group(3)}"
    break
else:
    sys.exit(f"break_views: {args.source} has no numbered set_output_delay -max"
             + (f" for the port {args.port}" if args.port else ""))
with open(args.target, "w") as handle:
    handle.write("\n".join(lines))
print(f"break_views: wrote {args.target}, line {number + 1} moved from {match.group(2)} to {moved:.3f} ps")

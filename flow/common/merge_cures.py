#!/usr/bin/env python3
"""Noise cures of an ECO, kept over its runs"""

import argparse
import sys


def read(path):
    header, columns, rows, closed = [], None, [], None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line)
            elif columns is None:
                columns = line
            elif line.split("\t")[0] == "end":
                closed = int(line.split("\t")[1])
                break
            else:
                rows.append(line)
    if columns is None or closed is None or closed != len(rows):
        sys.exit(f"merge-cures: {path} has no column line, no closing line or a wrong count")
    return header, columns, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kept", required=True, help="the cures that the ECO applies now")
    parser.add_argument("--new", required=True, help="the cures of the layout that they made")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, columns, kept = read(args.kept)
    _, new_columns, new = read(args.new)
    if new_columns != columns:
        sys.exit("merge-cures: the two tables have different columns")

    # Each net keeps its first cure; a net that the new screen still finds over its bar after a cure is an error
    nets = {row.split("\t")[0] for row in kept}
    repeated = [row.split("\t")[0] for row in new if row.split("\t")[0] in nets]
    if repeated:
        sys.exit(f"merge-cures: {len(repeated)} cured nets are over their bar again, such as {repeated[0]}")
    rows = kept + new
    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write(f"# and {len(new)} more from the screen of the layout that took the {len(kept)} before them\n")
        out.write(columns + "\n")
        out.write("".join(row + "\n" for row in rows))
        out.write(f"end\t{len(rows)}\n")
    print(f"merge-cures: {len(kept)} kept and {len(new)} new cures in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Feed list without the bumps over some engines"""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, lef_macros, need, open_text  # noqa: E402
from merge_def import Placement  # noqa: E402


def outline(def_path, lef_path, instance, macro):
    size = lef_macros([lef_path]).get(macro)
    if size is None:
        sys.exit(f"drop_feeds: {lef_path} has no macro {macro}")
    units = None
    pattern = re.compile(rf"^\s*-\s+{re.escape(instance)}\s+{re.escape(macro)}\s.*\b(?:FIXED|PLACED)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open_text(need(def_path, "DEF")):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = pattern.match(line)
        if found and units:
            x, y, orientation = int(found.group(1)), int(found.group(2)), found.group(3)
            box = Placement((x, y), orientation, (round(size[0] * units), round(size[1] * units))).outline
            return [value / units for value in box]
        if line.startswith("END COMPONENTS"):
            break
    sys.exit(f"drop_feeds: no placed {macro} {instance} in {def_path}")


def later_half(def_path, macro):
    """The later half of the engine instances that the DEF places, by their numbers"""
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(macro)}\s.*\b(?:FIXED|PLACED)\b")
    names = []
    for line in open_text(need(def_path, "DEF")):
        found = pattern.match(line)
        if found:
            names.append(found.group(1))
        if line.startswith("END COMPONENTS"):
            break
    if len(names) < 2:
        sys.exit(f"drop_feeds: {def_path} places {len(names)} {macro}, too few to bare half of them")
    names.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    return names[len(names) // 2:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feeds")
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instance", nargs="+", help="default: the later half of the engines in the DEF")
    parser.add_argument("--macro", default="pyr_engine")
    args = parser.parse_args()

    if not args.instance:
        args.instance = later_half(args.def_path, args.macro)
    boxes = [outline(args.def_path, args.lef, instance, args.macro) for instance in args.instance]
    with open(need(args.feeds, "feed list"), "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]

    # Keep the points outside the engines' outlines
    names = " and ".join(args.instance)
    inside = lambda point: any(box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for box in boxes)
    lines = [f"# {args.feeds} without the feed points over {names}", "[power]"]
    for net, points in sources.items():
        kept = [point for point in points if not inside(point)]
        print(f"drop_feeds: {net}: {len(points) - len(kept)} of {len(points)} feed points lie over {names}")
        if len(kept) == len(points):
            sys.exit(f"drop_feeds: no {net} feed point over {names}")
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{layer}", {x}, {y}],' for layer, x, y in kept]
        lines.append("]")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"drop_feeds: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit(f"drop_feeds: {error}")

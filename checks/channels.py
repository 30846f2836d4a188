#!/usr/bin/env python3
"""Channels between the partitions"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, lef_macros, read_def, run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/pyr_top/placed.def")
    parser.add_argument("--lef", default="build/pyr_engine/views/pyr_engine.lef", help="the partition's abstract")
    parser.add_argument("--master", default="pyr_engine")
    parser.add_argument("--limit", type=float, default=12.0, help="um")
    parser.add_argument("--name", default="channels")
    args = parser.parse_args()

    def body(verdict):
        sizes = lef_macros([args.lef])
        if args.master not in sizes:
            raise CheckError(f"{args.lef} has no macro {args.master}")
        width, height, _ = sizes[args.master]
        design = read_def(args.def_path)
        units = design["units"]
        centre = (design["die"][0] + design["die"][2]) / 2 / units

        # Box each partition, swapping its sides for a quarter turn
        sides = {"west": [], "east": []}
        for name, (master, place) in sorted(design["components"].items()):
            if master != args.master:
                continue
            if place is None:
                raise CheckError(f"{name} is not placed")
            x, y = place[0] / units, place[1] / units
            w, h = (height, width) if place[2] in ("E", "W", "FE", "FW") else (width, height)
            box = (x, y, x + w, y + h)
            sides["west" if (box[0] + box[2]) / 2 < centre else "east"].append((name, box))
        if not any(sides.values()):
            raise CheckError(f"{args.def_path} places no {args.master}")

        # Measure the gap between neighbours up each side
        channels = 0
        for side, boxes in sides.items():
            boxes.sort(key=lambda item: item[1][1])
            for (lower, low), (upper, high) in zip(boxes, boxes[1:]):
                gap = high[1] - low[3]
                overlap = min(low[2], high[2]) - max(low[0], high[0])
                if overlap <= 0:
                    raise CheckError(f"{lower} and {upper} do not face each other")
                channels += 1
                verdict.measure(f"{side} channel {lower} to {upper}", f"{gap:.3f} um", f"above 0 and at most {args.limit:g} um",
                                0 < gap <= args.limit)
        if channels == 0:
            raise CheckError("no two partitions share a side")
        return verdict.finish(f"{channels} channels in {args.def_path}")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())

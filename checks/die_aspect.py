#!/usr/bin/env python3
"""Aspect ratio of the die"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, read_def, run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/pyr_top/placed.def")
    parser.add_argument("--target", type=float, default=1.6, help="width over height")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent either way")
    parser.add_argument("--name", default="die-aspect")
    args = parser.parse_args()

    def body(verdict):
        design = read_def(args.def_path)
        units = design["units"]
        width = (design["die"][2] - design["die"][0]) / units
        height = (design["die"][3] - design["die"][1]) / units
        if width <= 0 or height <= 0:
            raise CheckError(f"{args.def_path} has an empty die")

        # Compare width over height with the target
        ratio = width / height
        low = args.target * (1 - args.tolerance / 100)
        high = args.target * (1 + args.tolerance / 100)
        print(f"die-aspect: die {width:.2f} x {height:.2f} um", flush=True)
        verdict.measure("width over height", f"{ratio:.3f}", f"{low:.2f} to {high:.2f}", low <= ratio <= high)
        return verdict.finish(f"{args.def_path}")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())

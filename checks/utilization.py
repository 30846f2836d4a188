#!/usr/bin/env python3
"""Starting utilization of the engine"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, cell_lefs, lef_macros, netlist_modules, read_def, run  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/pyr_engine/synth/pyr_engine.v", help="synthesized netlist")
    parser.add_argument("--def", dest="def_path", default="build/pyr_engine/floorplan.def", help="floorplan")
    parser.add_argument("--module", default="pyr_engine")
    parser.add_argument("--macro-lef", nargs="*", default=None, help="default: build/kit/lef/*.lef")
    parser.add_argument("--target", type=float, default=52.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="percentage points either way")
    parser.add_argument("--name", default="utilization")
    args = parser.parse_args()

    def body(verdict):
        macro_lefs = args.macro_lef
        if macro_lefs is None:
            kit = os.path.join("build", "kit", "lef")
            macro_lefs = sorted(os.path.join(kit, name) for name in os.listdir(kit) if name.endswith(".lef"))
        sizes = lef_macros(cell_lefs() + macro_lefs)

        # Add up the synthesized standard cells
        modules = netlist_modules(args.netlist)
        if args.module not in modules:
            raise CheckError(f"{args.netlist} has no module {args.module}")
        cell_area = 0.0
        cells = 0
        for master, instance in modules[args.module]:
            if master not in sizes:
                raise CheckError(f"no LEF size for {master} ({instance})")
            width, height, kind = sizes[master]
            if kind.startswith("BLOCK"):
                continue
            cell_area += width * height
            cells += 1

        # Take the core from the rows and subtract the macros
        design = read_def(args.def_path)
        units = design["units"]
        if not design["rows"]:
            raise CheckError(f"{args.def_path} has no rows")
        left = min(row[1] for row in design["rows"])
        bottom = min(row[2] for row in design["rows"])
        right = max(row[1] + row[4] * row[6] for row in design["rows"])
        top = max(row[2] + row[5] * row[7] for row in design["rows"])
        core_area = (right - left) * (top - bottom) / units ** 2
        macro_area = 0.0
        macros = 0
        for name, (master, _) in design["components"].items():
            if master in sizes and sizes[master][2].startswith("BLOCK"):
                macro_area += sizes[master][0] * sizes[master][1]
                macros += 1
        if macros == 0:
            raise CheckError(f"{args.def_path} holds no macro")

        # Count the spare cells that the floorplan placed before any logic
        spares = 0
        for name, (master, _) in design["components"].items():
            if name.startswith("spare_"):
                if master not in sizes:
                    raise CheckError(f"no LEF size for {master} ({name})")
                cell_area += sizes[master][0] * sizes[master][1]
                spares += 1
        cells += spares
        free = core_area - macro_area
        if free <= 0:
            raise CheckError(f"macros of {macro_area:.1f} um2 fill the core of {core_area:.1f} um2")
        used = 100.0 * cell_area / free
        print(f"utilization: {cells} cells ({spares} spare) of {cell_area:.1f} um2; core {(right - left) / units:.3f} x "
              f"{(top - bottom) / units:.3f} um = {core_area:.1f} um2, {macros} macros {macro_area:.1f} um2", flush=True)
        verdict.measure("starting utilization", f"{used:.2f}%", f"{args.target:g}% +/- {args.tolerance:g} points",
                        abs(used - args.target) <= args.tolerance)
        return verdict.finish(f"{args.netlist} over {args.def_path}")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())

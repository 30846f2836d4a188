#!/usr/bin/env python3
"""SLVT share of the cells"""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import PHYSICAL, CheckError, netlist_modules, run, vt_of  # noqa: E402


def level_counts(path, module):
    modules = netlist_modules(path)
    if module not in modules:
        raise CheckError(f"{path} has no module {module}")
    counts = Counter()
    instances = Counter()
    for master, _ in modules[module]:
        vt = vt_of(master)
        if vt is None:
            instances[master] += 1
        elif not PHYSICAL.match(master):
            counts[vt] += 1
    return counts, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", default="build/pyr_engine/placed.v")
    parser.add_argument("--top", default="build/pyr_top/placed.v")
    parser.add_argument("--engine-module", default="pyr_engine")
    parser.add_argument("--top-module", default="pyr_top")
    parser.add_argument("--limit", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--name", default="slvt-share")
    args = parser.parse_args()

    def body(verdict):
        engine, _ = level_counts(args.engine, args.engine_module)
        top, blocks = level_counts(args.top, args.top_module)
        copies = blocks[args.engine_module]
        if copies == 0:
            raise CheckError(f"{args.top} instantiates no {args.engine_module}")
        print(f"slvt-share: {args.engine}: {sum(engine.values())} cells; {args.top}: {sum(top.values())} cells, "
              f"{copies} engines", flush=True)

        # Count each level, then the block with every engine copy
        whole = Counter(top)
        for vt, count in engine.items():
            whole[vt] += copies * count
        for label, counts in (("engine", engine), ("top", top), ("block", whole)):
            total = sum(counts.values())
            if total == 0:
                raise CheckError(f"no standard cell counted for the {label}")
            share = 100.0 * counts["SLVT"] / total
            verdict.measure(f"{label} SLVT share", f"{share:.1f}% ({counts['SLVT']} of {total})", f"{args.limit:g}%",
                            share <= args.limit)
        return verdict.finish(f"engine {args.engine}, top {args.top}, {copies} engines")

    return run(args.name, body)


if __name__ == "__main__":
    sys.exit(main())

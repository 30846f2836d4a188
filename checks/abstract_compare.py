#!/usr/bin/env python3
"""Abstract of a block before and after an ECO"""

import argparse
import sys

from common import CheckError, need, run


def read_abstract(path):
    """Size, pins with their shapes, and obstructions of the one macro of a LEF"""
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obs = False
    for line in open(need(path, "LEF")):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "RECT":
            shape = (layer, *words[1:5])
            if pin:
                pins[pin]["shapes"].add(shape)
            elif in_obs:
                obstructions.add(shape)
    if size is None or not pins:
        raise CheckError(f"no macro with pins in {path}")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--name", default="abstract-compare")
    args = parser.parse_args()
    return run(args.name, lambda verdict: check(args, verdict))


def check(args, verdict):
    size_before, pins_before, obs_before = read_abstract(args.before)
    size_after, pins_after, obs_after = read_abstract(args.after)
    print(f"{args.name}: {len(pins_before)} pins and {len(obs_before)} obstruction shapes in {args.before}", flush=True)
    verdict.measure("size", " x ".join(size_after), " x ".join(size_before), size_after == size_before)
    names = set(pins_before) ^ set(pins_after)
    verdict.measure("pins only in one abstract", len(names), 0, not names)
    moved = [name for name in set(pins_before) & set(pins_after) if pins_before[name] != pins_after[name]]
    if moved:
        print(f"{args.name}: pins that differ, such as {sorted(moved)[0]}")
    verdict.measure("pins with other shapes, direction or use", len(moved), 0, not moved)
    changed = len(obs_before ^ obs_after)
    verdict.measure("obstruction shapes in one abstract only", changed, 0, changed == 0)
    return verdict.finish(f"{len(pins_after)} pins, {len(obs_after)} obstruction shapes")


if __name__ == "__main__":
    sys.exit(main())

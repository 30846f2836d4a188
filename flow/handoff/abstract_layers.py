#!/usr/bin/env python3
"""Abstract with routing and cut obstructions only"""

import argparse
import sys


def layer_kinds(technology):
    kinds = {}
    layer = None
    for line in open(technology):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer:
            kinds[layer] = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    if not kinds:
        sys.exit(f"abstract-layers: no layer read from {technology}")
    return kinds


def obstruction_lines(lines):
    """Each line with the obstruction layer that it stands in, or None outside the obstructions"""
    in_obs = False
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            layer = None
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        yield line, words, (layer if in_obs else None)


def obstruction_layers(lines):
    """Layer of every obstruction shape, in order"""
    return [layer for _, words, layer in obstruction_lines(lines) if layer and words[:1] in (["RECT"], ["POLYGON"])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--technology", required=True, help="the technology LEF that names each layer's type")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", help="the abstract with the other obstruction layers left out")
    parser.add_argument("--check", action="store_true", help="only fail if an obstruction lies on another layer")
    args = parser.parse_args()

    kinds = layer_kinds(args.technology)
    kept_kinds = {"ROUTING", "CUT"}
    lines = open(args.lef).read().splitlines(keepends=True)
    layers = obstruction_layers(lines)
    if not layers:
        sys.exit(f"abstract-layers: no obstruction in {args.lef}")
    unknown = sorted({layer for layer in layers if layer not in kinds})
    if unknown:
        sys.exit(f"abstract-layers: obstruction layers {unknown} of {args.lef} are not in {args.technology}")
    others = sorted({layer for layer in layers if kinds[layer] not in kept_kinds})

    if args.check:
        if others:
            print(f"abstract-layers: FAIL {args.lef} holds obstructions on {' '.join(others)}")
            return 1
        print(f"abstract-layers: {args.lef} holds obstructions on routing and cut layers alone "
              f"({len(layers)} shapes on {len(set(layers))} layers)")
        return 0

    if not args.out:
        sys.exit("abstract-layers: give --out or --check")

    # Drop each LAYER statement of the obstructions on another layer, with its shapes
    kept = [line for line, _, layer in obstruction_lines(lines) if layer is None or kinds[layer] in kept_kinds]
    with open(args.out, "w") as out:
        out.writelines(kept)
    remaining = obstruction_layers(kept)
    print(f"abstract-layers: wrote {args.out} with {len(remaining)} obstruction shapes on {len(set(remaining))} "
          f"routing and cut layers; left out {' '.join(others) if others else 'nothing'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spare cell groups of a routed level"""

import argparse
import collections
import re
import sys
import tomllib

from layout import PHYSICAL, ROW_HEIGHT, SITE_WIDTH, Layout, box_distance, center, low_wiring, read_sizes


def choose_masters(layout, kinds):
    """Take the most used master of each kind, among the level's own cells"""
    used = collections.Counter(cell["master"] for _, cell in layout.standard_cells())
    mix = []
    for kind in kinds:
        pattern = re.compile(kind["pattern"])
        candidates = [(count, master) for master, count in used.items() if pattern.search(master)]
        if candidates:
            master = max(candidates)[1]
        elif "fallback" in kind:
            master = kind["fallback"]
        else:
            sys.exit(f"spares: no cell of kind {kind['name']} in {layout.path}")
        mix.extend((kind["name"], index, master) for index in range(kind["count"]))
    return mix


class Sites:
    """Free sites of each row: no logic cell, macro, block, blockage or fence over them"""

    def __init__(self, layout, m2_crossings):
        self.rows = []
        for row in layout.rows:
            self.rows.append({**row, "free": bytearray(b"\x01") * row["sites"]})
        self.by_y = collections.defaultdict(list)
        for row in self.rows:
            self.by_y[row["y"]].append(row)
        for name, cell in layout.cells.items():
            if cell["master"].startswith(PHYSICAL[0]):
                continue
            self.take((cell["x"], cell["y"], cell["x"] + cell["width"], cell["y"] + cell["height"]))
        for box in layout.blockages:
            self.take(box)
        for box in layout.regions.values():
            self.take(box)
        # wires that stay where they are would shut in the new cells' pins: keep clear of every M1 wire,
        # and of places that several M2 wires cross
        rows = collections.defaultdict(list)
        for row in self.rows:
            rows[row["y"] // ROW_HEIGHT].append(row)
        crossings = {id(row): [0] * row["sites"] for row in self.rows}
        for layer, x0, y0, x1, y1 in low_wiring(layout.path):
            if layer == "M1":
                self.take((x0 - 60, y0 - 60, x1 + 60, y1 + 60))
                continue
            for index in {(y0 - 9) // ROW_HEIGHT, (y1 + 9) // ROW_HEIGHT}:
                for row in rows.get(index, []):
                    count = crossings[id(row)]
                    first = max(0, (x0 - 30 - row["x"]) // SITE_WIDTH)
                    last = min(row["sites"], (x1 + 30 - row["x"]) // SITE_WIDTH + 1)
                    for site in range(first, last):
                        count[site] += 1
        for row in self.rows:
            row["crossings"] = crossings[id(row)]
            for site, count in enumerate(row["crossings"]):
                if count > m2_crossings:
                    row["free"][site] = 0

    def take(self, box):
        x0, y0, x1, y1 = box
        for row in self.rows:
            if row["y"] + ROW_HEIGHT <= y0 or row["y"] >= y1:
                continue
            first = max(0, (x0 - row["x"]) // SITE_WIDTH)
            last = min(row["sites"], -(-(x1 - row["x"]) // SITE_WIDTH))
            for site in range(first, last):
                row["free"][site] = 0

    def give_back(self, x, y, width):
        for row in self.by_y[y]:
            first = (x - row["x"]) // SITE_WIDTH
            if 0 <= first < row["sites"]:
                for site in range(first, first + -(-width // SITE_WIDTH)):
                    row["free"][site] = 1

    def free_bins(self, size):
        """Free sites in each square bin, keyed by the bin's middle"""
        counts = collections.Counter()
        for row in self.rows:
            y = int(row["y"] // size) * size + size // 2
            for site, free in enumerate(row["free"]):
                if free:
                    x = int((row["x"] + site * SITE_WIDTH) // size) * size + size // 2
                    counts[(x, y)] += 1
        return counts

    def place(self, target, width, reach, spread, clear=False):
        """Nearest free slot to the target for a cell this wide, within reach in y and spread in x"""
        tx, ty = target
        need = -(-width // SITE_WIDTH)
        best = None
        for row in self.rows:
            row_y = row["y"] + ROW_HEIGHT / 2
            if abs(row_y - ty) > reach:
                continue
            free = row["free"]
            crossings = row["crossings"]
            run = 0
            for site in range(row["sites"]):
                run = run + 1 if free[site] and not (clear and crossings[site]) else 0
                if run >= need:
                    start = site - need + 1
                    x = row["x"] + start * SITE_WIDTH
                    if abs(x + width / 2 - tx) > spread:
                        continue
                    cost = abs(x + width / 2 - tx) + 2 * abs(row_y - ty)
                    if best is None or cost < best[0]:
                        best = (cost, row, start, x)
        if best is None:
            return None
        _, row, start, x = best
        for site in range(start, start + need):
            row["free"][site] = 0
        return x, row["y"], row["orient"]


def channel_targets(layout, settings):
    """Targets along the channels between stacked blocks, the first at the die edge"""
    blocks = [cell for cell in layout.cells.values() if cell["master"] == settings["block"]]
    targets = []
    spacing = settings["channel_spacing"] * 1000
    for lower in blocks:
        for upper in blocks:
            gap = upper["y"] - (lower["y"] + lower["height"])
            if upper is lower or lower["x"] != upper["x"] or not 0 < gap <= settings["channel_height"] * 1000:
                continue
            x0, x1 = lower["x"], lower["x"] + lower["width"]
            y = lower["y"] + lower["height"] + gap / 2
            count = int(-(-(x1 - x0) // spacing)) + 1
            step = (x1 - x0) / (count - 1)
            points = [x0 + index * step for index in range(count)]
            # the outer end first: that is where the port buffers stand
            if x0 > layout.die[2] - x1:
                points.reverse()
            targets.extend((point, y) for point in points[:-1])
    return targets


def mouth_targets(layout, settings):
    """Targets just outside each fence, on the side that faces the die's middle"""
    middle = (layout.die[1] + layout.die[3]) / 2
    targets = []
    offset = settings["mouth_offset"] * 1000
    for box in layout.regions.values():
        x = (box[0] + box[2]) / 2
        y = box[3] + offset if box[3] < middle else box[1] - offset
        targets.append((x, y))
    return targets


def cover_targets(points, targets, candidates, reach):
    """Add targets from the candidates until every point lies within reach of one"""
    def far(point, target):
        return (point[0] - target[0]) ** 2 + (point[1] - target[1]) ** 2 > reach * reach

    left = [point for point in points if all(far(point, target) for target in targets)]
    chosen = list(targets)
    while left:
        best = max(candidates, key=lambda c: sum(not far(point, c) for point in left))
        if all(far(point, best) for point in left):
            return None
        chosen.append(best)
        left = [point for point in left if far(point, best)]
    return chosen


def binned(points, size):
    return sorted({(int(x // size) * size + size // 2, int(y // size) * size + size // 2) for x, y in points})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)["spares"]
    sizes = read_sizes(args.lef)
    layout = Layout(args.def_file, sizes)
    mix = choose_masters(layout, settings["kinds"])
    print(f"spares: a group holds {len(mix)} cells: "
          + ", ".join(f"{master}" for _, index, master in mix if index == 0), flush=True)

    # targets from the floorplan, then a grid for what they leave
    targets = []
    if settings.get("mouths"):
        targets += mouth_targets(layout, settings)
    if settings.get("block"):
        targets += channel_targets(layout, settings)
    fixed = len(targets)

    # cells outside the fences, whose groups stand at their mouths, and the places with room for a group
    sites = Sites(layout, settings["m2_crossings"])
    bin_size = int(settings["grid_step"] * 1000)
    points = binned([center(cell) for _, cell in layout.standard_cells()
                     if not any(box_distance(center(cell), box) == 0 for box in layout.regions.values())], bin_size)
    # the fenced cells, which only the groups at the mouths can reach, are judged at the full reach
    fenced = sorted({center(cell) for _, cell in layout.standard_cells()
                     if any(box_distance(center(cell), box) == 0 for box in layout.regions.values())})
    group_sites = sum(-(-sizes[master][0] // SITE_WIDTH) for _, _, master in mix)
    order = sorted(mix, key=lambda item: -sizes[item[2]][0])
    wanted = round(settings["share"] * len(list(layout.standard_cells())) / len(mix))
    # aim short of the reach, since a group's cells spread around its target
    aim = (settings["reach"] - settings["margin"]) * 1000

    def place_group(target, narrow_first=False):
        """Cells of one group, widest first, on the free sites nearest the target; None if there is no room"""
        cells = []
        for kind, index, master in (order[::-1] if narrow_first else order):
            slot = None
            # look further away where the rows near the target have no room
            for widen in range(1, settings["widen"] + 1):
                slot = sites.place(target, sizes[master][0], widen * settings["row_reach"] * 1000,
                                   widen * settings["spread"] * 1000, kind in settings["m2_clear_kinds"])
                if slot:
                    break
            if slot is None:
                for _, _, master, x, y, _ in cells:
                    sites.give_back(x, y, sizes[master][0])
                return None
            cells.append((kind, index, master, *slot))
        return cells

    def covered(point, groups):
        return any(box_distance(point, box) <= aim for box in groups)

    # the floorplan's groups first, then one at a time where most cells are still out of reach
    groups = []
    boxes = []
    placed = []

    def add(target, origin, narrow_first=False):
        cells = place_group(target, narrow_first)
        if cells is None:
            print(f"spares: no room near ({target[0] / 1000:.1f}, {target[1] / 1000:.1f}) um for a group {origin}")
            return False
        name = f"spare_{len(groups):02d}"
        groups.append((name, target, origin))
        boxes.append((min(c[3] for c in cells), min(c[4] for c in cells),
                      max(c[3] + sizes[c[2]][0] for c in cells), max(c[4] for c in cells) + ROW_HEIGHT))
        placed.extend((name, f"{name}_{kind}_{index}", master, x, y, orient) for kind, index, master, x, y, orient in cells)
        return True

    # a mouth group takes its narrow cells first, so that they stand as close to the fence as there is room
    for target in targets:
        add(target, "from the floorplan", narrow_first=True)
    reach = settings["reach"] * 1000
    beyond = [point for point in fenced if not any(box_distance(point, box) <= reach for box in boxes)]
    if beyond:
        worst = max(min(box_distance(point, box) for box in boxes) for point in beyond)
        print(f"spares: {len(beyond)} places of fenced cells, such as {beyond[0]}, are beyond the reach of the "
              f"groups at the mouths, up to {worst / 1000:.2f} um")
    rejected = set()
    while True:
        left = [point for point in points if not covered(point, boxes)]
        if not left:
            break
        candidates = [point for point, free in sites.free_bins(bin_size).items()
                      if free >= settings["room"] * group_sites and point not in rejected]
        scored = [(sum((p[0] - c[0]) ** 2 + (p[1] - c[1]) ** 2 <= aim * aim for p in left), c) for c in candidates]
        score, best = max(scored) if scored else (0, None)
        if not score:
            far = max(min(box_distance(point, box) for box in boxes) for point in left) if boxes else 0
            print(f"spares: {len(left)} places of {bin_size / 1000:g} um, such as ({left[0][0] / 1000:.0f}, "
                  f"{left[0][1] / 1000:.0f}) um, have no room for a group within {aim / 1000:.1f} um; "
                  f"the farthest is {far / 1000:.1f} um from a group")
            break
        if not add(best, "to cover the rest"):
            rejected.add(best)

    # reach the share with more groups, each at the room farthest from the groups so far
    while len(groups) < wanted:
        candidates = [point for point, free in sites.free_bins(bin_size).items()
                      if free >= settings["room"] * group_sites and point not in rejected
                      and any((p[0] - point[0]) ** 2 + (p[1] - point[1]) ** 2 <= bin_size ** 2 for p in points)]
        if not candidates:
            sys.exit("spares: no room left for the level's share of spare groups")
        best = max(candidates, key=lambda c: min(box_distance(c, box) for box in boxes))
        if not add(best, "for the share"):
            rejected.add(best)
    origins = collections.Counter(origin for _, _, origin in groups)
    print("spares: " + ", ".join(f"{count} groups {origin}" for origin, count in origins.items()))

    # fillers under the new cells make way for them
    fillers = []
    for name, cell in layout.cells.items():
        if not cell["master"].startswith(PHYSICAL[0]):
            continue
        for _, _, master, x, y, _ in placed:
            if y == cell["y"] and x < cell["x"] + cell["width"] and cell["x"] < x + sizes[master][0]:
                fillers.append(name)
                break

    cells = len(list(layout.standard_cells()))
    print(f"spares: {len(placed)} cells in {len(groups)} groups, {100 * len(placed) / cells:.2f}% of "
          f"{cells} cells; {len(fillers)} fillers make way")

    with open(args.tcl, "w") as handle:
        handle.write(f"# Spare cells, generated by flow/eco/spares.py from {args.def_file}\n")
        handle.write("set spare_cells {\n")
        for group, name, master, x, y, orient in placed:
            handle.write(f"    {{{name} {master} {x} {y} {orient} {group}}}\n")
        handle.write("}\nset spare_fillers {\n")
        for name in sorted(fillers):
            handle.write(f"    {name}\n")
        handle.write("}\n")
    with open(args.table, "w") as handle:
        handle.write("# Spare cells, generated by flow/eco/spares.py; places in um of the level's die\n")
        handle.write("group\tcell\tmaster\tx\ty\torient\n")
        for group, name, master, x, y, orient in placed:
            handle.write(f"{group}\t{name}\t{master}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{orient}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flat supply merge of the top and its engines"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CheckError, lef_macros, need, open_text  # noqa: E402

# DEF orientations as matrices (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
                "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
BY_MATRIX = {matrix: name for name, matrix in ORIENTATIONS.items()}
SUPPLIES = ("VDD", "VSS")
# Cells that hold no logic and draw no current
EMPTY_CELLS = r"^(FILLER|FILLERxp5|DECAP)"


def compose(outer, inner):
    a, b, c, d = outer
    e, f, g, h = inner
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


class Placement:
    """Maps a block's own coordinates into its parent by origin and orientation"""

    def __init__(self, origin, orientation, size):
        self.orientation = orientation
        self.matrix = ORIENTATIONS[orientation]
        corners = [self.turn(0, 0), self.turn(size[0], size[1])]
        self.low = (min(x for x, _ in corners), min(y for _, y in corners))
        self.origin = origin
        self.outline = self.box(0, 0, size[0], size[1])

    def turn(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def point(self, x, y):
        tx, ty = self.turn(x, y)
        return tx - self.low[0] + self.origin[0], ty - self.low[1] + self.origin[1]

    def box(self, x1, y1, x2, y2):
        (ax, ay), (bx, by) = self.point(x1, y1), self.point(x2, y2)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def statements(lines):
    """DEF statements of a section, each up to its semicolon"""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if any(text):
        raise CheckError(f"unterminated DEF statement: {' '.join(text)[:120]}")


def read_sections(path, keep):
    """Header lines and the raw lines of the named sections of a DEF"""
    header = []
    sections = {}
    current = None
    for line in open_text(need(path, "DEF")):
        words = line.split()
        if current is None:
            if len(words) == 3 and words[0].isupper() and words[1].isdigit() and words[2] == ";":
                current = words[0]
                if current in keep:
                    sections[current] = []
                continue
            if words[:2] == ["END", "DESIGN"]:
                break
            if words:
                header.append(line.rstrip("\n"))
            continue
        if words[:2] == ["END", current]:
            current = None
            continue
        if current in keep:
            sections[current].append(line)
    for name in keep:
        if name not in sections:
            raise CheckError(f"{path} has no {name} section")
    return header, sections


def header_value(header, keyword, path):
    for line in header:
        if line.split()[:1] == [keyword]:
            return line
    raise CheckError(f"{path} has no {keyword}")


def parse_units(header, path):
    return int(header_value(header, "UNITS", path).split()[3])


def parse_die(header, path):
    numbers = [int(value) for value in re.findall(r"-?\d+", header_value(header, "DIEAREA", path))]
    return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])


def parse_component(statement):
    words = statement.split()
    if words[0] != "-" or len(words) < 3:
        raise CheckError(f"unreadable component: {statement[:120]}")
    place = None
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise CheckError(f"unreadable placement: {statement[:120]}")
            place = (keyword, int(words[at + 2]), int(words[at + 3]), words[at + 5])
    return words[1], words[2], place


def parse_vias(lines):
    """Via definitions of a VIAS section: {name: (text, layers, rectangles or None, centred)}"""
    vias = {}
    for statement in statements(lines):
        words = statement.split()
        name = words[1]
        layers = set()
        rectangles = []
        if "VIARULE" in words:
            at = words.index("LAYERS")
            layers.update(words[at + 1:at + 4])
            rectangles = None
        else:
            for found in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                layer = found.group(1)
                x1, y1, x2, y2 = (int(value) for value in found.groups()[1:])
                layers.add(layer)
                rectangles.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if "POLYGON" in words or not rectangles:
                raise CheckError(f"via {name} is no set of rectangles")
        # A generated via stays centred on its point unless it is shifted or patterned
        centred = not any(keyword in words for keyword in ("ORIGIN", "OFFSET", "PATTERN"))
        vias[name] = (" ".join(words[2:]), layers, rectangles, centred)
    return vias


def lef_vias(path):
    """Fixed vias of a technology LEF: {name: (layers, rectangles in DEF units)}"""
    vias = {}
    name = None
    layer = None
    units = 1000
    for line in open_text(need(path, "technology LEF")):
        words = line.replace(";", " ").split()
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        if words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            vias[name] = (set(), [])
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
            vias[name][0].add(layer)
        elif name and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
            vias[name][1].append((layer, x1, y1, x2, y2))
        elif name and words[:2] == ["END", name]:
            name = None
    return vias


def symmetric(rectangles):
    shapes = set(rectangles)
    flipped_x = {(layer, -x2, y1, -x1, y2) for layer, x1, y1, x2, y2 in shapes}
    flipped_y = {(layer, x1, -y2, x2, -y1) for layer, x1, y1, x2, y2 in shapes}
    return shapes == flipped_x and shapes == flipped_y


def net_tokens(statement, what):
    """Tokens of a net statement, its name and connections, and the index of the token after them"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or tokens[-1] != ";":
        raise CheckError(f"unreadable {what}: {statement[:120]}")
    name = tokens[1]
    at = 2
    connections = []
    while tokens[at] == "(":
        end = tokens.index(")", at)
        connections.append(tokens[at + 1:end])
        at = end + 1
    return tokens, name, connections, at


def parse_wiring(statement):
    """Supply net statement: name, connections and wire segments (layer, width, shape, items)"""
    tokens, name, connections, at = net_tokens(statement, "special net")
    use = None
    segments = []
    current = None
    while tokens[at] != ";":
        token = tokens[at]
        if token == "+" and tokens[at + 1] == "USE":
            use = tokens[at + 2]
            at += 3
        elif token == "+" and tokens[at + 1] in ("ROUTED", "FIXED", "COVER") or token == "NEW":
            at += 2 if token == "+" else 1
            current = [tokens[at], int(tokens[at + 1]), None, []]
            segments.append(current)
            at += 2
        elif token == "+" and tokens[at + 1] == "SHAPE" and current is not None:
            current[2] = tokens[at + 2]
            at += 3
        elif token == "(" and current is not None:
            end = tokens.index(")", at)
            values = tokens[at + 1:end]
            if len(values) not in (2, 3):
                raise CheckError(f"unreadable point in {name}: {' '.join(values)}")
            last = next((item for item in reversed(current[3]) if item[0] == "point"), None)
            x = last[1] if values[0] == "*" else int(values[0])
            y = last[2] if values[1] == "*" else int(values[1])
            current[3].append(("point", x, y, values[2:]))
            at = end + 1
        elif current is not None and re.fullmatch(r"[A-Za-z_][\w.\[\]]*", token) \
                and token not in ("DO", "BY", "STEP", "RECT", "POLYGON", "MASK", "STYLE"):
            current[3].append(("via", token))
            at += 1
        else:
            raise CheckError(f"unsupported wiring in {name} near: {' '.join(tokens[at:at + 8])}")
    return name, connections, use, segments


def segment_text(segment, placement=None, rename=None):
    layer, width, shape, items = segment
    words = [layer, str(width)]
    if shape:
        words += ["+ SHAPE", shape]
    for item in items:
        if item[0] == "point":
            x, y = placement.point(item[1], item[2]) if placement else item[1:3]
            words.append("( " + " ".join([str(x), str(y)] + list(item[3])) + " )")
        else:
            words.append(rename.get(item[1], item[1]) if rename else item[1])
    return " ".join(words)


def wire_boxes(segment):
    """Rectangles of a segment's wires, ends flush with its points"""
    layer, width, _, items = segment
    points = [item[1:3] for item in items if item[0] == "point"]
    half = width // 2
    boxes = []
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if x1 == x2:
            boxes.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        elif y1 == y2:
            boxes.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            raise CheckError(f"diagonal supply wire on {layer} at ({x1}, {y1})")
    return boxes


def via_places(segment):
    """Vias of a segment with the point each stands on"""
    places = []
    point = None
    for item in segment[3]:
        if item[0] == "point":
            point = item[1:3]
        else:
            places.append((item[1], point))
    return places


def um(box, units):
    return "(" + ", ".join(f"{value / units:.3f}" for value in box) + ")"


def inside(box, outline):
    return box[0] >= outline[0] and box[1] >= outline[1] and box[2] <= outline[2] and box[3] <= outline[3]


def lef_supply_pins(path, macro):
    """Supply pin rectangles of a LEF macro: {net: [(layer, x1, y1, x2, y2)]} in microns"""
    pins = {}
    name = None
    pin = None
    layer = None
    for line in open_text(need(path, "block LEF")):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name == macro and words[:1] == ["PIN"]:
            pin = words[1] if words[1] in SUPPLIES else None
        elif name == macro and pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name == macro and pin and words[:1] == ["RECT"]:
            pins.setdefault(pin, []).append((layer, *(float(value) for value in words[1:5])))
        elif name == macro and pin and words[:2] == ["END", pin]:
            pin = None
    return pins


def wirings(lines):
    """Parsed supply net statements of a SPECIALNETS section"""
    for statement in statements(lines):
        yield parse_wiring(statement)


def via_definition(via, vias, tech, where):
    """Rectangles of a via that a level's wiring uses, from its DEF or the LEF, and whether it is centred"""
    if via in vias:
        _, _, rectangles, centred = vias[via]
        return rectangles, centred
    if via in tech:
        return tech[via][1], True
    raise CheckError(f"{where} uses via {via}, which neither its DEF nor the LEF defines")


def mirrors_safely(rectangles, centred):
    return centred and (rectangles is None or symmetric(rectangles))


class Levels:
    """The top's and the engine's DEF sections, read for a merge, with the engines' placements"""

    def __init__(self, args, top_sections, engine_sections, label):
        self.args = args
        self.label = label
        self.sizes = lef_macros(args.lefs + [args.engine_lef])
        if args.engine_macro not in self.sizes:
            raise CheckError(f"{args.engine_lef} has no macro {args.engine_macro}")
        self.tech = lef_vias(args.tech_lef)
        self.empty = re.compile(args.empty_cells)

        # Read both levels
        print(f"{label}: reading {args.top_def}", flush=True)
        self.top_header, self.top = read_sections(args.top_def, top_sections)
        print(f"{label}: reading {args.engine_def}", flush=True)
        self.engine_header, self.engine = read_sections(args.engine_def, engine_sections)
        self.units = parse_units(self.top_header, args.top_def)
        if parse_units(self.engine_header, args.engine_def) != self.units:
            raise CheckError("the two DEFs differ in their units")
        width, height = (round(value * self.units) for value in self.sizes[args.engine_macro][:2])
        if parse_die(self.engine_header, args.engine_def) != (0, 0, width, height):
            raise CheckError(f"the engine's die {parse_die(self.engine_header, args.engine_def)} is not its "
                             f"abstract's outline (0, 0, {width}, {height})")
        self.size = (width, height)
        self.placements = {}
        # Left-out cells by (level, master)
        self.dropped = {}

    def top_cells(self, turns=ORIENTATIONS, unplaced="engine {name} is not placed"):
        """The top's own cells as (statement, name, master, place); places each engine by origin and orientation"""
        for statement in statements(self.top["COMPONENTS"]):
            name, master, place = parse_component(statement)
            if master == self.args.engine_macro:
                if place is None or place[3] not in turns:
                    raise CheckError(unplaced.format(name=name, turn=place[3] if place else None))
                self.placements[name] = Placement((place[1], place[2]), place[3], self.size)
                continue
            if self.empty.match(master):
                self.dropped[("top", master)] = self.dropped.get(("top", master), 0) + 1
                continue
            yield statement, name, master, place
        if not self.placements:
            raise CheckError(f"no {self.args.engine_macro} instance in {self.args.top_def}")
        print(f"{self.label}: {len(self.placements)} engines: " + ", ".join(
            f"{name} at ({place.origin[0] / self.units:g}, {place.origin[1] / self.units:g}) {place.orientation}"
            for name, place in sorted(self.placements.items())), flush=True)

    def engine_cells(self):
        """The engine's cells that hold logic, as (name, master, place)"""
        cells = []
        for statement in statements(self.engine["COMPONENTS"]):
            name, master, place = parse_component(statement)
            if self.empty.match(master):
                self.dropped[("engine", master)] = self.dropped.get(("engine", master), 0) + 1
                continue
            if master not in self.sizes:
                raise CheckError(f"no LEF size for {master} of engine cell {name}")
            if place is None:
                raise CheckError(f"engine cell {name} is not placed")
            cells.append((name, master, place))
        return cells

    def copies(self, cells):
        """Each engine cell in each engine: prefix, name, master, box in the parent, whether the box lies inside the
        engine's outline, and its component line"""
        for prefix, placement in sorted(self.placements.items()):
            for name, master, (status, x, y, orientation) in cells:
                cell_width, cell_height = (round(value * self.units) for value in self.sizes[master][:2])
                if ORIENTATIONS[orientation][0] == 0:
                    cell_width, cell_height = cell_height, cell_width
                box = placement.box(x, y, x + cell_width, y + cell_height)
                turned = BY_MATRIX[compose(placement.matrix, ORIENTATIONS[orientation])]
                line = f"    - {prefix}/{name} {master} + {status} ( {box[0]} {box[1]} ) {turned} ;"
                yield prefix, name, master, box, inside(box, placement.outline), line

    def join_vias(self):
        """Both levels' via definitions and the VIAS lines of the merge, with the engine's renamed vias"""
        # A name that both use for different vias is renamed in the engine's wiring
        top_vias = parse_vias(self.top["VIAS"])
        engine_vias = parse_vias(self.engine["VIAS"])
        rename = {}
        via_lines = [f"    {statement}" for statement in statements(self.top["VIAS"])]
        for statement in statements(self.engine["VIAS"]):
            name = statement.split()[1]
            if name in top_vias and top_vias[name][0] == engine_vias[name][0]:
                continue
            if name in top_vias:
                rename[name] = f"{self.args.engine_macro}_{name}"
                statement = statement.replace(f"- {name} ", f"- {rename[name]} ", 1)
            via_lines.append(f"    {statement}")
        return top_vias, engine_vias, via_lines, rename


def merge(args):
    """Write the flat DEF and return the instance list and the figures of the merge"""
    levels = Levels(args, ("VIAS", "COMPONENTS", "SPECIALNETS"), ("VIAS", "COMPONENTS", "SPECIALNETS"), "merge")
    tech, units = levels.tech, levels.units
    top, engine = levels.top, levels.engine

    # Keep the top's own cells, placing every engine copy by its origin and orientation
    top_lines = []
    instances = []
    for statement, name, master, place in levels.top_cells():
        if place is None:
            raise CheckError(f"top cell {name} is not placed")
        top_lines.append(f"    {statement}")
        instances.append((name.replace("\\", ""), "top", name.replace("\\", ""), master, place[1], place[2]))
    placements = levels.placements

    # Copy the engine's cells into each engine
    engine_cells = levels.engine_cells()
    outside = []
    engine_lines = []
    for prefix, name, master, box, within, line in levels.copies(engine_cells):
        if not within:
            outside.append(f"{prefix}/{name}")
        engine_lines.append(line)
        instances.append((f"{prefix}/{name}".replace("\\", ""), prefix, name.replace("\\", ""), master, box[0], box[1]))

    # Join the via definitions
    top_vias, engine_vias, via_lines, rename = levels.join_vias()
    via_layers = {name: definition[1] for name, definition in {**top_vias, **engine_vias}.items()}
    via_layers.update({name: layers for name, (layers, _) in tech.items()})

    # Read the supply wiring of both levels
    top_nets = {name: (connections, use, segments) for name, connections, use, segments in wirings(top["SPECIALNETS"])}
    engine_nets = {name: segments for name, _, _, segments in wirings(engine["SPECIALNETS"])}
    for net in SUPPLIES:
        if net not in top_nets or net not in engine_nets:
            raise CheckError(f"supply net {net} is missing from a level's special nets")
    unused = set(top_nets) - set(SUPPLIES)
    if unused:
        raise CheckError(f"the top has other special nets than {SUPPLIES}: {sorted(unused)}")

    # Mirrored copies keep a via only if it is symmetric
    mirrored = any(p.matrix != ORIENTATIONS["N"] for p in placements.values())
    for net in SUPPLIES:
        for segment in engine_nets[net]:
            for via, _ in via_places(segment):
                rectangles, centred = via_definition(via, engine_vias, tech, "engine wiring")
                if mirrored and not mirrors_safely(rectangles, centred):
                    raise CheckError(f"via {via} is not symmetric, so a mirrored engine would misplace it")

    figures = {"engines": {}, "units": units}
    strap_layer = args.pin_layer
    cut_layer = args.cut_layer
    lef_pins = lef_supply_pins(args.engine_lef, args.engine_macro)
    samples = []
    for prefix, placement in sorted(placements.items()):
        entry = {"origin": [placement.origin[0] / units, placement.origin[1] / units],
                 "orientation": placement.orientation, "outline": [value / units for value in placement.outline]}
        for net in SUPPLIES:
            # Straps of the copy against the abstract's pin straps
            straps = []
            for segment in engine_nets[net]:
                if segment[0] != strap_layer:
                    continue
                for _, x1, y1, x2, y2 in wire_boxes(segment):
                    straps.append(placement.box(x1, y1, x2, y2))
            pins = [placement.box(*(round(value * units) for value in rect[1:]))
                    for rect in lef_pins.get(net, []) if rect[0] == strap_layer]
            if not pins:
                raise CheckError(f"the abstract gives {net} no pin on {strap_layer}")
            met = 0
            worst_end = 0
            for pin in pins:
                match = [strap for strap in straps if strap[0] == pin[0] and strap[2] == pin[2]
                         and strap[1] <= pin[1] and strap[3] >= pin[3]]
                if match:
                    met += 1
                    strap = match[0]
                    worst_end = max(worst_end, pin[1] - strap[1], strap[3] - pin[3])
                    if pin is pins[0] or pin is pins[-1]:
                        samples.append(f"{prefix} {net}: pin {um(pin, units)}, strap {um(strap, units)}")
            # Top vias onto the copy's straps, by their cut layer
            other = [box for segment in engine_nets["VSS" if net == "VDD" else "VDD"] if segment[0] == strap_layer
                     for box in (placement.box(*b[1:]) for b in wire_boxes(segment))]
            landed = 0
            astray = 0
            reached = set()
            for segment in top_nets[net][2]:
                for via, point in via_places(segment):
                    if cut_layer not in via_layers.get(via, ()) or point is None:
                        continue
                    if not (placement.outline[0] <= point[0] <= placement.outline[2]
                            and placement.outline[1] <= point[1] <= placement.outline[3]):
                        continue
                    hits = [index for index, strap in enumerate(straps)
                            if strap[0] <= point[0] <= strap[2] and strap[1] <= point[1] <= strap[3]]
                    if hits:
                        landed += 1
                        reached.update(hits)
                    if not hits or any(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for box in other):
                        astray += 1
            entry[net] = {"pins": len(pins), "straps": len(straps), "pins_met": met, "end_gap_um": worst_end / units,
                          "top_vias": landed, "top_vias_astray": astray, "straps_reached": len(reached)}
        # Top wiring under the abstract's obstruction, which the engine's own wiring now meets
        overlap = {}
        for net in SUPPLIES:
            for segment in top_nets[net][2]:
                for box in wire_boxes(segment):
                    if box[1] < placement.outline[2] and box[3] > placement.outline[0] \
                            and box[2] < placement.outline[3] and box[4] > placement.outline[1]:
                        overlap[box[0]] = overlap.get(box[0], 0) + 1
        entry["top_wires_over"] = overlap
        figures["engines"][prefix] = entry
    figures["strap_samples"] = samples
    figures["cells_outside"] = outside
    figures["cells"] = {"top": sum(1 for item in instances if item[1] == "top"),
                        "engine": len(engine_cells), "merged": len(instances)}
    figures["dropped"] = {f"{level} {master}": count for (level, master), count in sorted(levels.dropped.items())}
    figures["renamed_vias"] = rename

    # Supply straps of the top's highest layer, where the feed points must lie
    figures["top_straps"] = {net: [box for segment in top_nets[net][2] if segment[0] == args.feed_layer
                                   for box in wire_boxes(segment)] for net in SUPPLIES}

    # Write the flat DEF
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        for line in levels.top_header:
            handle.write(line + "\n")
        handle.write(f"VIAS {len(via_lines)} ;\n" + "\n".join(via_lines) + "\nEND VIAS\n")
        handle.write(f"COMPONENTS {len(top_lines) + len(engine_lines)} ;\n")
        handle.write("\n".join(top_lines + engine_lines) + "\nEND COMPONENTS\n")
        handle.write(f"SPECIALNETS {len(SUPPLIES)} ;\n")
        for net in SUPPLIES:
            connections, use, segments = top_nets[net]
            kept = [c for c in connections if c[0] != "PIN"]
            handle.write(f"    - {net} " + " ".join("( " + " ".join(c) + " )" for c in kept) + f" + USE {use}\n")
            first = True
            for segment in segments:
                handle.write(("      + ROUTED " if first else "      NEW ") + segment_text(segment) + "\n")
                first = False
            for prefix, placement in sorted(placements.items()):
                for segment in engine_nets[net]:
                    handle.write("      NEW " + segment_text(segment, placement, rename) + "\n")
            handle.write("      ;\n")
        handle.write("END SPECIALNETS\nEND DESIGN\n")
    with open(args.instances, "w") as handle:
        handle.write("instance\tpart\tsource\tcell\tx_um\ty_um\n")
        for name, part, source, master, x, y in instances:
            handle.write(f"{name}\t{part}\t{source}\t{master}\t{x / units:.4f}\t{y / units:.4f}\n")
    print(f"merge: wrote {args.out} with {len(instances)} cells "
          f"({figures['cells']['top']} of the top, {len(engine_cells)} in each engine)", flush=True)
    return figures


def write_figures(merging, args, label):
    """Run a merge and write its figures to the summary; 1 where the merge cannot be made"""
    try:
        figures = merging(args)
    except CheckError as error:
        print(f"{label}: {error}", file=sys.stderr)
        return 1
    with open(args.summary, "w") as handle:
        json.dump(figures, handle, indent=1)
    return 0


def level_arguments(parser):
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--engine-macro", default="pyr_engine")
    parser.add_argument("--empty-cells", default=EMPTY_CELLS, help="masters left out, as a regular expression")


def lef_arguments(parser):
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs, for the cells' sizes")


def arguments(parser):
    level_arguments(parser)
    parser.add_argument("--pin-layer", default="M5", help="layer of the engine's supply pins")
    parser.add_argument("--cut-layer", default="V5", help="cut layer of the top's vias onto those pins")
    parser.add_argument("--feed-layer", default="M9")


def main():
    parser = argparse.ArgumentParser()
    arguments(parser)
    lef_arguments(parser)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    return write_figures(merge, args, "merge")


if __name__ == "__main__":
    sys.exit(main())

# Layout extent and layers

import os
import re
import sys
from xml.etree import ElementTree

import pya


def fail(message):
    print(f"read_back: FAIL {message}", flush=True)
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def die_from_def(path):
    units, points = None, None
    with open(readable(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["COMPONENTS"]:
                break
    if not units or not points or len(points) < 4 or len(points) % 2:
        fail(f"{path} has no DIEAREA with its UNITS before COMPONENTS")
    # Take the points' extent, so that a rectangle given as two corners and a polygon are read alike
    xs, ys = points[0::2], points[1::2]
    return pya.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def die_from_lef(path, cell):
    size, origin, inside = None, (0.0, 0.0), False
    with open(readable(path)) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", cell]:
                inside = True
            elif inside and words[:2] == ["END", cell]:
                break
            elif inside and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["ORIGIN"] and len(words) >= 3:
                origin = (float(words[1]), float(words[2]))
    if size is None:
        fail(f"{path} has no MACRO {cell} with a SIZE")
    # The macro's geometry is shifted by ORIGIN onto the placement point, so its lower left lies at minus ORIGIN
    return pya.DBox(0, 0, size[0], size[1]).moved(-origin[0], -origin[1])


def describe(box):
    return f"{box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})"


try:
    gds = environment("HANDOFF_GDS")
    cell_name = environment("HANDOFF_CELL")
    technology_file = readable(f"{environment('PLATFORM_DIR')}/KLayout/asap7.lyt")
    def_path = os.environ.get("HANDOFF_DEF", "")
    lef_path = os.environ.get("HANDOFF_LEF", "")
    if not def_path and not lef_path:
        fail("neither HANDOFF_DEF nor HANDOFF_LEF gives the die")
    print(f"read_back: checking {gds}, top cell {cell_name}, against {' and '.join(filter(None, (def_path, lef_path)))}",
          flush=True)

    # Collect the layers that the technology names, in its LEF/DEF layer map and in its layer properties
    technology = pya.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    mapped = set()
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"[^:]+:\s*(\d+)/(\d+)", line.strip())
        if not match:
            fail(f"cannot read the layer map line '{line}' of {technology_file}")
        mapped.add((int(match[1]), int(match[2])))
    properties = readable(os.path.join(technology.default_base_path, technology.layer_properties_file))
    for entry in ElementTree.parse(properties).iter("source"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.text or "").strip())
        if not match:
            fail(f"cannot read the layer source '{entry.text}' in {properties}")
        mapped.add((int(match[1]), int(match[2])))
    if not mapped:
        fail(f"{technology_file} names no layers")
    print(f"read_back: {len(mapped)} layers named by the layer map of {technology_file} and {properties}", flush=True)

    # Take the die from the DEF or the abstract, and from both when both are given
    dies = []
    if def_path:
        dies.append((def_path, die_from_def(def_path)))
    if lef_path:
        dies.append((lef_path, die_from_lef(lef_path, cell_name)))
    for path, box in dies:
        print(f"read_back: die {describe(box)} from {path}", flush=True)
    die = dies[0][1]
    if any(box != die for _, box in dies):
        fail(f"the die differs between {dies[0][0]} and {dies[1][0]}")

    # Read the layout and find its one top cell
    layout = pya.Layout()
    try:
        layout.read(readable(gds))
    except RuntimeError as error:
        fail(f"{gds} does not load: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [cell_name]:
        fail(f"{gds} has the top cells {tops}, not {cell_name} alone")
    top = layout.cell(cell_name)

    # Count the shapes of every layer over all cells
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            found[(info.layer, info.datatype)] = shapes
    if not found:
        fail(f"{gds} holds no shapes")
    names = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(found))
    print(f"read_back: {len(found)} layers found: {names}", flush=True)

    # Compare the extent with the die in database units, and list the layers that the map does not name
    box = top.dbbox()
    print(f"read_back: bounding box {describe(box)}, die {describe(die)}", flush=True)
    problems = []
    if top.bbox() != die.to_itype(layout.dbu):
        problems.append(f"{gds}: bounding box {describe(box)} is not the die {describe(die)}")
    unmapped = sorted(key for key in found if key not in mapped)
    if unmapped:
        listed = ", ".join(f"{layer}/{datatype} with {found[(layer, datatype)]} shape"
                           + ("s" if found[(layer, datatype)] > 1 else "") for layer, datatype in unmapped)
        problems.append(f"{gds}: layers not in the layer map: {listed}")
    for problem in problems:
        print(f"read_back: FAIL {problem}", flush=True)
    if problems:
        sys.exit(1)
    print(f"read_back: PASS {gds} spans the die and holds only mapped layers", flush=True)
except Exception as error:
    fail(f"cannot check {os.environ.get('HANDOFF_GDS', 'the GDS')}: {type(error).__name__}: {error}")

# GDS of a level from its DEF

import os
import re
from xml.etree import ElementTree

import pya

platform = os.environ["PLATFORM_DIR"]
kit = os.environ["KIT_DIR"]
source, target = os.environ["GDS_DEF"], os.environ["GDS_OUT"]
# The reader takes relative paths from the DEF's folder, so every path is made absolute
cell_layouts = [os.path.abspath(path) for path in os.environ["GDS_CELLS"].split()]
block_lefs = [os.path.abspath(path) for path in os.environ.get("GDS_BLOCK_LEFS", "").split()]

# Load the platform's technology
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# Collect the layers that the technology names, in its LEF/DEF layer map and in its layer properties
mapped = set()
for line in config.layer_map.to_string().splitlines():
    match = re.fullmatch(r"[^:]+:\s*(\d+)/(\d+)", line.strip())
    if not match:
        raise SystemExit(f"gds: cannot read the layer map line '{line}'")
    mapped.add((int(match[1]), int(match[2])))
# The technology's base path is relative to the flow folder it was written for, so its properties file is
# taken from the technology's own folder
properties = os.path.join(technology.default_base_path, technology.layer_properties_file)
for entry in ElementTree.parse(properties).iter("source"):
    match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.text or "").strip())
    if not match:
        raise SystemExit(f"gds: cannot read the layer source '{entry.text}' in {properties}")
    mapped.add((int(match[1]), int(match[2])))
print(f"gds: {len(mapped)} layers named by the layer map and {os.path.basename(properties)}")

# Read the DEF with the platform's layer map
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
lefs += sorted(os.path.abspath(os.path.join(kit, "lef", name)) for name in os.listdir(os.path.join(kit, "lef")) if name.endswith(".lef"))
# cell views of a further threshold, where a level uses one
lefs += os.environ.get("GDS_CELL_LEFS", "").split()
config.lef_files = lefs + block_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts
options.lefdef_config = config
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()
print(f"gds: read {source}, top cell {top.name}")

# Leave the macros without a layout empty, as black boxes
empty = []
for cell in layout.each_cell():
    if cell.name.startswith("fakeram") and not cell.child_cells():
        cell.clear_shapes()
        empty.append(cell.name)
print(f"gds: black boxes without a layout: {', '.join(sorted(set(empty))) or 'none'}")

# Copy the pin shapes to the drawn datatype, which the deck reads
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to datatype 0")

# Drop the layers that the map does not name, such as the DEF's placement blockages, which reach past the die
dropped = []
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if (info.layer, info.datatype) in mapped:
        continue
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if shapes:
        dropped.append(f"{shapes} shapes on {info.layer}/{info.datatype}" + (f" ({info.name})" if info.name else ""))
    layout.delete_layer(index)
print(f"gds: dropped {', '.join(dropped) or 'nothing'}, not in the layer map")

# Stop on a cell that has no layout
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name not in empty and cell.cell_index() != top.cell_index()]
if missing:
    raise SystemExit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")

layout.write(target)
box = top.dbbox()
print(f"gds: wrote {target}, bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")

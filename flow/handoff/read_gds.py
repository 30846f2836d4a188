# Layouts read back

import os
import sys

import pya

engine_gds = os.environ["HANDOFF_ENGINE_GDS"]
top_gds = os.environ["HANDOFF_TOP_GDS"]
engine_name = os.environ.get("HANDOFF_ENGINE", "pyr_engine")
top_name = os.environ.get("HANDOFF_TOP", "pyr_top")
copies = int(os.environ.get("HANDOFF_ENGINE_COPIES", "4"))


def fail(message):
    print(f"read_back: FAIL {message}", flush=True)
    sys.exit(1)


def read(path, name):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path} does not load: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fail(f"{path} has the top cells {tops}, not {name} alone")
    cell = layout.cell(name)
    if cell.is_empty():
        fail(f"{path}: {name} holds nothing")
    return layout, cell


def size(layout, cell):
    box = cell.dbbox()
    return f"{box.width():.3f} x {box.height():.3f} um"


# Read the engine alone, then the top with the engine inside
engine_layout, engine_cell = read(engine_gds, engine_name)
print(f"read_back: GDS {engine_gds}, top cell {engine_name}, {size(engine_layout, engine_cell)}, "
      f"{engine_layout.cells()} cells", flush=True)
top_layout, top_cell = read(top_gds, top_name)
inner = top_layout.cell(engine_name)
if inner is None or inner.is_empty():
    fail(f"{top_gds} has no {engine_name} with content")

# Count the engine's placements in the top cell, arrays by their size
placed = 0
for instance in top_cell.each_inst():
    if instance.cell_index == inner.cell_index():
        placed += instance.size() if instance.is_regular_array() else 1
if placed != copies:
    fail(f"{top_gds} places {engine_name} {placed} times, not {copies}")
if size(top_layout, inner) != size(engine_layout, engine_cell):
    fail(f"{engine_name} is {size(top_layout, inner)} in {top_gds} and {size(engine_layout, engine_cell)} in {engine_gds}")
print(f"read_back: GDS {top_gds}, top cell {top_name}, {size(top_layout, top_cell)}, {engine_name} placed {placed} times "
      f"at {size(top_layout, inner)}", flush=True)

# Content digest of a GDS, independent of its write date

import hashlib

import pya

layout = pya.Layout()
layout.read(gds)
summary = hashlib.sha256()
summary.update(f"dbu {layout.dbu:.6f}\n".encode())
layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index) for index in layout.layer_indexes())
for cell in sorted(layout.each_cell(), key=lambda each: each.name):
    summary.update(f"cell {cell.name}\n".encode())
    for layer, datatype, index in layers:
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            summary.update(f"layer {layer}/{datatype} {len(shapes)}\n".encode())
            summary.update("\n".join(shapes).encode())
    children = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                      for inst in cell.each_inst())
    summary.update("\n".join(children).encode())
print(f"digest {summary.hexdigest()} {gds}")

# Hand-off GDS as a top reads it

import pya

layout = pya.Layout()
layout.read(gds)
dbu = layout.dbu

print(f"gds: top cells {' '.join(cell.name for cell in layout.top_cells())}")
top = layout.cell(design)
if top is None:
    raise SystemExit(f"gds: no cell {design}")
box = top.bbox()
print(f"gds: bbox {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")

# Report each macro that the top places, and the cells left without content
called = [layout.cell(index) for index in top.called_cells()]
for cell in called:
    if cell.name in macros.split(","):
        print(f"gds: macro {cell.name} {cell.bbox().width() * dbu:.3f} x {cell.bbox().height() * dbu:.3f}")
    if cell.is_empty():
        print(f"gds: empty {cell.name}")

# List the labels of the top cell
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if shape.is_text():
            print(f"gds: label {info.layer}/{info.datatype} {shape.text_string}")

# Block pin shapes drawn as metal

# The streamed block carries its pins on the pin datatype (16) alone, where
# a wire from above can stop short of them. Each pin shape of the top cell
# is copied to the drawing datatype (20) of its metal.

import pya

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1
    print(f"pin_shapes: {name}: {shapes.size()} pin shapes")

if copied == 0:
    raise SystemExit("pin_shapes: the top cell has no pin shapes")
layout.write(target)
print(f"pin_shapes: {copied} pin shapes copied to the drawing datatype, wrote {target}")

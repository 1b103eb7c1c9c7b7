# Hand-off copy of the GDS with the block's pins drawn, run by klayout -zz -r
#
# The merged GDS holds the block's pin shapes on the pin datatype (16) alone, so a wire of
# the chip that ends on a pin can stop short of drawn metal. Each pin shape of the top cell
# is copied onto the drawing datatype (20) of its layer.
import pya

PIN = 16
DRAWING = 20
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

copied = {}
for number, name in METALS.items():
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    drawn = layout.layer(number, DRAWING)
    for shape in top.shapes(pins).each():
        top.shapes(drawn).insert(shape)
        copied[name] = copied.get(name, 0) + 1
if not copied:
    raise RuntimeError("views_gds: %s has no pin shapes in %s" % (source, top.name))

layout.write(target)
print("views_gds: wrote %s, pin shapes drawn: %s" % (target, ", ".join("%s %d" % item for item in copied.items())))

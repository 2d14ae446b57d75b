# Port shapes are streamed on the pin datatype (251) alone, which neither the
# DRC deck nor a parent's extraction reads as metal. Each is copied to the
# drawing datatype of its layer in the top cell, so that the wires of the
# level above land on real metal.
import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()

layout.write(target)
print(f"pins: {copied} port shapes copied to the drawing layers of {top.name}")

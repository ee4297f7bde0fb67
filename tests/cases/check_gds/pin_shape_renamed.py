# expect: pin in_ready: no shape of net in_ready on
# the pin shape under the label of in_ready keeps its place but carries the net name of in_valid[1]
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
labels = []
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for shape in top.shapes(layer_index).each(db.Shapes.STexts):
        if shape.text_string == "in_ready":
            labels.append((info.layer, shape.text.position()))
renamed = 0
for layer, position in labels:
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != layer or info.datatype != 251:
            continue
        for shape in list(top.shapes(layer_index).each_touching(db.Box(position, position))):
            if shape.property(1) == "in_ready":
                shape.set_property(1, "in_valid[1]")
                renamed += 1
if renamed == 0:
    sys.exit("no pin shape of net in_ready under its label")
layout.write(sys.argv[2])

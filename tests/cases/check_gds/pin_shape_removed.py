# expect: pin in_ready: no shape of net in_ready on
# every shape on the pin layer under the label of in_ready is removed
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
removed = 0
for layer, position in labels:
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != layer or info.datatype != 251:
            continue
        shapes = top.shapes(layer_index)
        for shape in list(shapes.each_touching(db.Box(position, position))):
            shapes.erase(shape)
            removed += 1
if removed == 0:
    sys.exit("no pin shape under the label in_ready")
layout.write(sys.argv[2])

# expect: is not a layer of the kit
# a rectangle of 1 x 1 um inside the outline on 31/0, where the placement blockages once went
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
centre = top.bbox().center()
size = round(1.0 / layout.dbu)
top.shapes(layout.layer(31, 0)).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))
layout.write(sys.argv[2])

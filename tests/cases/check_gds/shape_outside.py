# expect: outside the outline
# an M1 rectangle of 1 x 1 um beyond the north-east corner
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
corner = top.bbox().p2
size = round(1.0 / layout.dbu)
top.shapes(layout.layer(19, 0)).insert(db.Box(corner.x + size, corner.y + size, corner.x + 2 * size, corner.y + 2 * size))
layout.write(sys.argv[2])

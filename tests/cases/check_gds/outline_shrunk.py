# expect: outline layer 235/0 holds
# the outline loses one database unit on its east side
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
shapes = top.shapes(layout.layer(235, 0))
boxes = [shape for shape in shapes.each() if shape.is_box()]
if len(boxes) != 1:
    sys.exit(f"{len(boxes)} outline boxes")
box = boxes[0].box
shapes.replace(boxes[0], db.Box(box.left, box.bottom, box.right - 1, box.top))
layout.write(sys.argv[2])

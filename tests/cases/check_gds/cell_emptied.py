# expect: has no shapes
# the standard cell placed most often loses its layout, as if its GDS were missing
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_" in name:
        counts[name] = counts.get(name, 0) + 1
if not counts:
    sys.exit("no standard cell placed")
name = max(counts, key=counts.get)
print(f"emptied {name}, placed {counts[name]} times")
layout.cell(name).clear()
layout.write(sys.argv[2])

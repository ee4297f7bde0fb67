# expect: fakeram_256x64: 3 instances, expected 4
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tpr")
instances = [instance for instance in top.each_inst() if instance.cell.name == "fakeram_256x64"]
if not instances:
    sys.exit("no instance of fakeram_256x64")
instances[0].delete()
layout.write(sys.argv[2])

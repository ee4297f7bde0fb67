# expect: top cells are tpr_old, expected tpr alone
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("tpr").name = "tpr_old"
layout.write(sys.argv[2])

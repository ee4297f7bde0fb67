# expect: is not a byte copy of
# the same layout written again, which changes the file's timestamps only
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.write(sys.argv[2])

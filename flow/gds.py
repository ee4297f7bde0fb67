import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cell layouts as instances")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--top", required=True)
parser.add_argument("--empty", default="", help="cells that may stay empty (macros without layout)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology names its LEFs relative to the DEF's folder, and a via whose LEF is not found is
# dropped with a warning only, so the LEFs are given here by absolute path.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
# The technology streams placement blockages onto a layer that the kit does not have (31/0), which a hand-off
# GDS must not carry.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# cell views from LEF give way to the cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# the design's tree alone
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(args.top)
streamed_top.copy_tree(top)

errors = 0
empty_allowed = re.compile(args.empty) if args.empty else None
for cell in streamed.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA"))
instances = sum(1 for _ in streamed_top.each_inst())
print(f"gds: {instances} instances and {vias} via cells under {args.top}")
if vias == 0:
    print("gds: no vias streamed")
    errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

streamed.write(args.out)

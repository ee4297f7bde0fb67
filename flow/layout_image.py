import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
width = int(os.environ.get("IMAGE_WIDTH", "520"))

# cells and macros as abstracts, from their LEF views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
    f"{platform}/lef/fakeram_256x64.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
]
lefdef.read_lef_with_def = False

# placement only: no power grid, pins or cell internals
lefdef.produce_special_routing = False
lefdef.produce_routing = True
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = False
lefdef.produce_via_geometry = False

view = lay.LayoutView()
view.load_layout(def_path, options, True)
# filler cells would cover every free site, so they are drawn empty
layout = view.active_cellview().layout()
for cell in layout.each_cell():
    if cell.name.startswith("FILLER"):
        cell.clear_shapes()

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

height = int(width * 1.3)
view.save_image(png_path, width, height)

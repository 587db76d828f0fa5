import os
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

# INPUTS
# Usage: python flow/layout_picture.py LAYOUT.def|gds OUT.png [WIDTH_PX]
source = pathlib.Path(sys.argv[1])
picture = pathlib.Path(sys.argv[2])
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
sram_lef = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# READ
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [str(platform / "lef/sg13g2_tech.lef"), str(platform / "lef/sg13g2_stdcell.lef"),
                    str(sram_lef / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
                    str(sram_lef / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
lefdef.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(str(source), options, True)
view.max_hier()
view.zoom_fit()

# DRAW
# The stock colours, on white, with the cell outlines showing the placement.
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
height = int(width * view.box().height() / max(view.box().width(), 1)) + 1
view.save_image(str(picture), width, height)

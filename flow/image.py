# Layout picture from LEF and DEF

import os
import sys
import pya

sys.path.insert(0, os.path.dirname(__file__))
from drawing import add_layer

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
# KLayout looks for LEF files from the DEF's folder, so give them whole paths
config.lef_files = [os.path.join(kit, "techlef/sky130_fd_sc_hd__nom.tlef"), os.path.join(kit, "lef/sky130_fd_sc_hd.lef")] + [os.path.abspath(path) for path in lefs.split()]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (15/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (16/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show cell and macro outlines, blockages, the met5 straps and the pins
view.clear_layers()
for source, color, pattern in [("15/0", 0x2050b0, 1), ("16/0", 0xe04040, 2), ("6/4", 0xe04040, 5),
                               ("14/0", 0xc08000, 1), ("8/2", 0xd000d0, 0), ("10/2", 0xd000d0, 0)]:
    add_layer(view, source, color, pattern)
view.max_hier()
view.zoom_fit()

print("[image] writing", png)
view.save_image(png, 1600, 1000)

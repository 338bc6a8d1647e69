# Layout picture from a DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the kit's technology, cell and macro LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
)]
print(f"layout_picture: reading {definition}")
layout = db.Layout()
layout.read(definition, options)

# Draw the routing layers M2 to M7 and the macros' obstructions, without cell frames
# With every layer drawn, the fill cells cover the whole core and hide the wires.
shown = ("M2", "M3", "M4", "M5", "M6", "M7", "M3.OBS", "M4.OBS")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(definition, options, True)
view.max_hier_levels = 2
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source.split()[0] in shown
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(picture, 1400, 900)
print(f"layout_picture: wrote {picture}")

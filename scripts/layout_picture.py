# Renders cell and macro outlines of a DEF into a PNG (klayout -zz -r).
import os

import pya

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
macros = ("fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x64")

# LEF AND DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
    + [platform + "/lef/%s.lef" % macro for macro in macros]
)
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.produce_routing_blockages = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# OUTLINES ONLY
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = "OUTLINE" in properties.source
    properties.fill_color = 0x2E7D32
    properties.frame_color = 0x1B5E20
    properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["OUT"], 900, 620)

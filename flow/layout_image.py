import os

import pya

# LAYERS
# cell and macro outlines, placement regions, the top of the grid, then the pins
STYLE = [
    ("OUTLINE", 0x4a6f96, 1),
    ("REGIONS", 0x20a020, 1),
    ("TopMetal1", 0xd8a060, 1),
    ("TopMetal2", 0xd07070, 1),
    ("Metal2.PIN", 0x000000, 0),
    ("Metal3.PIN", 0x000000, 0),
    ("Metal5.PIN", 0x000000, 0),
    ("TopMetal2.PIN", 0xa00000, 0),
]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for name, colour, hollow in STYLE:
        if info.name == name:
            layer = pya.LayerPropertiesNode()
            layer.source = f"{info.layer}/{info.datatype}@1"
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["PNG"], 1500, 1000)

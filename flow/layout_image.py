import os

import pya

# LAYERS
# Macros, cell outlines, placement regions, the top of the grid, then the pins. Signal wires
# are left out, because a pixel spans about five tracks at this size and routed Metal2 to
# Metal5 would cover the logic field in one colour.
STYLE = [
    ("MACRO", 0xc8d0d8, 0),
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

layout = pya.Layout()
layout.read(os.environ["DEF"], options)

# fill cells of a routed design would cover every free site
for cell in [cell for cell in layout.each_cell() if cell.name.startswith(("sg13g2_fill_", "sg13g2_decap_"))]:
    layout.delete_cell(cell.cell_index())

# macros, told from cells by the height of their outline
top = layout.top_cell()
outline = layout.find_layer("OUTLINE")
macro = layout.layer(pya.LayerInfo("MACRO"))
for instance in top.each_inst():
    if instance.cell.dbbox_per_layer(outline).height() > 20.0:
        top.shapes(macro).insert(instance.bbox())

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
# the last layer is drawn on top
for name, colour, hollow in STYLE:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            layer = pya.LayerPropertiesNode()
            layer.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
            layer.fill_color = colour
            layer.frame_color = colour
            layer.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["PNG"], 1500, 1000)

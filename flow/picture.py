import os

import klayout.db as db
import klayout.lay as lay

# Cells are drawn as their outlines, from the DEF's components over the LEF
# macros, with the macros filled and the die outlined, so the picture shows
# placement rather than the power grid.
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = True
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"

layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()

for layer_info in layout.layer_infos():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_info.layer}/{layer_info.datatype}@1"
    if layer_info.layer == 200:
        properties.frame_color = 0x3060a0
        properties.fill_color = 0x9ab8e0
        properties.dither_pattern = 1
    else:
        properties.visible = False
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "800"))
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["IMAGE_FILE"], width, height)

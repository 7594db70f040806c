import pya

COLORS = {
    "M3": 0x40ff80, "M4": 0xffd040,
    "M5": 0xff8040, "M6": 0xff40c0, "M7": 0xc080ff,
}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
view.clear_layers()

# LAYERS
# Cell outlines and wires from M3 up. M1 and M2 hold every cell's pins and the rails, and drawn
# at this scale they hide the rest.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or ""
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    if name in COLORS:
        node.fill_color = COLORS[name]
        node.frame_color = COLORS[name]
        node.dither_pattern = 5
    elif name == "OUTLINE":
        node.frame_color = 0x606060
        node.dither_pattern = 1
    else:
        node.visible = False
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()

cell_box = view.active_cellview().cell.dbbox()
image_width = int(width)
image_height = int(image_width * cell_box.height() / cell_box.width())
view.save_image(png_file, image_width, image_height)

# ============================================================================
# layout_picture.py : picture of a level from DEF
# ============================================================================

import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
# The kit's cells and the blocks name a foreign GDS cell, so their LEF
# shapes are drawn only when asked for.
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView(True)
view.load_layout(os.environ["DEF_FILE"], options, True)
layout = view.active_cellview().layout()

# Supply bars of the memories are pins on M4 too, across the whole macro.
# Pin shapes longer than 2 um are dropped, which leaves the signal pins.
longest = int(2.0 / layout.dbu)
for index in layout.layer_indexes():
    if layout.get_info(index).name not in ("M4.PIN", "M5.PIN"):
        continue
    for cell in layout.each_cell():
        if cell.cell_index() == layout.top_cell().cell_index():
            continue
        shapes = cell.shapes(index)
        bars = [shape for shape in shapes.each() if max(shape.bbox().width(), shape.bbox().height()) > longest]
        for shape in bars:
            shapes.erase(shape)

# Display
# Cell and block outlines in grey, block bodies by their M4 obstruction, and
# the signal pins of blocks and ports in red with a wide frame, so that the
# pin edges still show at this scale.
styles = {
    "OUTLINE": (0x606060, 0x303030, 1, 0),
    "M4.OBS":  (0x5080a0, 0x5080a0, 1, 2),
    "M4.PIN":  (0xff3030, 0xff3030, 3, 0),
    "M5.PIN":  (0xff3030, 0xff3030, 3, 0),
}
# Routed layouts show their wires under the outlines, upper layers on top.
wire_colors = {
    "M2": 0x203050, "M3": 0x204030, "M4": 0x303060, "M5": 0x405020,
    "M6": 0x503050, "M7": 0x306060, "M8": 0x606020, "M9": 0x604020,
}
wires = {name: (wire_colors[name], wire_colors[name], 0, 0) for name in os.environ.get("WIRE_LAYERS", "").split()}
styles = {**wires, **styles}
view.clear_layers()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in styles:
        continue
    frame, fill, width, pattern = styles[name]
    properties = pya.LayerProperties()
    properties.source_layer_index = index
    properties.source_cellview = 0
    properties.frame_color = frame
    properties.fill_color = fill
    properties.width = width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()

box = layout.top_cell().dbbox()
width = int(os.environ["IMAGE_WIDTH"])
height = int(width * box.height() / box.width())
view.save_image(os.environ["IMAGE_FILE"], width, height)

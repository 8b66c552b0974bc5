# ===========================================================================
# layout_image.py    placement picture with congestion marks
# ===========================================================================

import os
import re

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_lef_pins = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE (1001/0)"
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.produce_obstructions = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False

view = pya.LayoutView()
index = view.load_layout(placement, options, False)
layout = view.cellview(index).layout()
top = layout.top_cell()

# The die outline shares the cells' outline layer: keep only its frame
outline = layout.find_layer(1000, 0)
die = top.bbox()
top.shapes(outline).clear()
frame = layout.layer(1003, 0, "DIE")
top.shapes(frame).insert(pya.Box(die.left, die.bottom, die.right, die.top))
top.flatten(True)

# Congestion marks
# Each overflowing global-route cell of the report becomes a box
marks = layout.layer(1002, 0, "CONGESTION")
corners = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
if os.path.exists(congestion):
    with open(congestion) as report:
        for match in corners.finditer(report.read()):
            box = pya.DBox(*map(float, match.groups()))
            top.shapes(marks).insert(box.to_itype(layout.dbu))

# Layers
view.clear_layers()
for layer_index, info in enumerate(layout.layer_infos()):
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    if info.layer == 1000:
        node.frame_color, node.fill_color, node.dither_pattern = 0x3060b0, 0x3060b0, 0
    elif info.layer == 1001:
        node.frame_color, node.fill_color, node.dither_pattern = 0xc0c0c0, 0x808080, 5
    elif info.layer == 1003:
        node.frame_color, node.fill_color, node.dither_pattern = 0x000000, 0xffffff, 1
    elif info.layer == 1002:
        node.frame_color, node.fill_color, node.dither_pattern = 0xff2020, 0xff2020, 0
    elif info.name.endswith(".PIN") and not info.name.startswith("TopMetal"):
        node.frame_color, node.fill_color, node.dither_pattern = 0xffff00, 0xffff00, 0
    else:
        continue
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
image_width = int(globals().get("width", "1800"))
view.save_image(image, image_width, image_width * 2 // 3)

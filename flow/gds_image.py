# ===========================================================================
# gds_image.py    picture of the final GDS, upper routing layers
# ===========================================================================

# klayout -zz -r flow/gds_image.py -rd gds=FILE -rd image=PNG -rd width=PIXELS

import pya

# Metal4, Metal5 and TopMetal1 of the kit's layer map. Metal2 and Metal3 fill
# the standard-cell area at this scale and hide the rest.
layers = [(50, 0, 0x78C878), (67, 0, 0xF0A848), (126, 0, 0xC8C8C8)]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
for layer, datatype, color in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

# Top-level wiring only, with the SRAMs as frames; cells smaller than 20
# pixels, which are the standard cells, are not drawn
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-color", "#404040")
view.set_config("min-inst-label-size", "100000")
view.set_config("drop-small-cells", "true")
view.set_config("drop-small-cells-value", "20")
view.set_config("drop-small-cells-condition", "0")

view.zoom_fit()
width = int(width)
box = view.active_cellview().cell.bbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(image, width, height, 0, 0, 3, pya.DBox(), False)

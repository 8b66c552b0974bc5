# ===========================================================================
# gds_image.py    picture of the final GDS, metal layers only
# ===========================================================================

# klayout -zz -r flow/gds_image.py -rd gds=FILE -rd image=PNG -rd width=PIXELS

import pya

# Metal2 to Metal5 and TopMetal1 of the kit's layer map
layers = [(10, 0, 0x3050b0), (30, 0, 0xc04040), (50, 0, 0x40a040), (67, 0, 0xd0a020), (126, 0, 0x808080)]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()
for layer, datatype, color in layers:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
width = int(width)
box = view.active_cellview().cell.bbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)

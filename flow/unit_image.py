# ===========================================================================
# unit_image.py    pictures of the placed cells by unit or clock tree
# ===========================================================================

# klayout -zz -r flow/unit_image.py -rd cells=LIST -rd image=PNG -rd width=PIXELS -rd run=NAME
#   [-rd picture=clock]

import struct
import zlib

import pya

# Groups in drawing order, with colour and legend
if globals().get("picture", "units") == "clock":
    groups = [
        ("logic", 0xE4E4E4, "other cells"),
        ("wire", 0x303030, "clock nets"),
        ("buffer", 0x0072B2, "clock buffers"),
        ("delay", 0x009E73, "delay cells"),
        ("gate", 0xD55E00, "clock gates"),
    ]
else:
    groups = [
        ("census", 0xE69F00, "census"),
        ("search", 0x0072B2, "search"),
        ("accumulator", 0x009E73, "accumulator"),
        ("winner", 0xCC79A7, "winner"),
        ("unwrap", 0xD55E00, "unwrap"),
        ("registers", 0xD4C200, "registers and control"),
        ("clock", 0xC8C8C8, "clock tree and other"),
    ]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tikopia_suu")
layer_of = {name: layout.layer(index + 1, 0, name) for index, (name, color, text) in enumerate(groups)}
macro_layer = layout.layer(20, 0, "macro")
text_layer = layout.layer(21, 0, "text")
pin_layer = layout.layer(22, 0, "pin")
die_layer = layout.layer(23, 0, "die")

font = pya.TextGenerator.default_generator()


def box(values):
    return pya.DBox(*map(float, values)).to_itype(layout.dbu)


def label(text, height, x, y, angle=0, centre=False):
    shapes = font.text(text, layout.dbu, height)
    if centre:
        size = shapes.bbox()
        shapes.move(-size.width() // 2, -size.height() // 2)
    shapes.transform(pya.ICplxTrans(1.0, angle, False, int(x / layout.dbu), int(y / layout.dbu)))
    top.shapes(text_layer).insert(shapes)


# ---------------------------------------------------------------------------
# Cells, SRAMs and pins
# ---------------------------------------------------------------------------

pins = []
with open(cells) as listing:
    for line in listing:
        fields = line.split()
        if fields[0] == "die":
            die = pya.DBox(*map(float, fields[1:5]))
            top.shapes(die_layer).insert(box(fields[1:5]))
        elif fields[0] == "cell":
            # Cells without a unit are drawn with the clock tree
            group = "logic" if "logic" in layer_of else {"other": "clock"}.get(fields[1], fields[1])
            top.shapes(layer_of[group]).insert(box(fields[2:6]))
        elif fields[0] == "clock" and fields[1] in layer_of:
            top.shapes(layer_of[fields[1]]).insert(box(fields[2:6]))
        elif fields[0] == "wire" and "wire" in layer_of:
            ends = [pya.DPoint(float(fields[1]), float(fields[2])), pya.DPoint(float(fields[3]), float(fields[4]))]
            top.shapes(layer_of["wire"]).insert(pya.DPath(ends, 2.0).to_itype(layout.dbu))
        elif fields[0] == "macro":
            outline = box(fields[2:6])
            top.shapes(macro_layer).insert(outline)
            centre = outline.center()
            # u_census_left.u_row_buffer.u_macro and u_unwrap.u_phase_delay.u_phase_0.u_macro
            # are named u_census_left and u_phase_0
            parts = fields[1].split(".")
            name = parts[0] if parts[0].startswith("u_census") else parts[-2]
            label(name, 60, centre.x * layout.dbu, centre.y * layout.dbu, centre=True)
        elif fields[0] == "pin":
            pins.append((fields[1], pya.DBox(*map(float, fields[2:6]))))

# Each pin becomes a bar outside its edge, wide enough to show at picture size
bar = 40.0
edges = {"west": [], "east": [], "south": [], "north": []}
for name, pin in pins:
    centre = pin.center()
    if pin.left <= die.left:
        edges["west"].append(centre.y)
        marker = pya.DBox(die.left - bar, centre.y - 2, die.left, centre.y + 2)
    elif pin.right >= die.right:
        edges["east"].append(centre.y)
        marker = pya.DBox(die.right, centre.y - 2, die.right + bar, centre.y + 2)
    elif pin.bottom <= die.bottom:
        edges["south"].append(centre.x)
        marker = pya.DBox(centre.x - 2, die.bottom - bar, centre.x + 2, die.bottom)
    else:
        edges["north"].append(centre.x)
        marker = pya.DBox(centre.x - 2, die.top, centre.x + 2, die.top + bar)
    top.shapes(pin_layer).insert(marker.to_itype(layout.dbu))

# Pin groups
if edges["west"]:
    label("streams in", 50, die.left - bar - 20, sum(edges["west"]) / len(edges["west"]), 90, True)
if edges["east"]:
    label("depth out", 50, die.right + bar + 50, sum(edges["east"]) / len(edges["east"]), 90, True)
if edges["south"]:
    label("AHB-Lite, clocks, resets, scan", 50, sum(edges["south"]) / len(edges["south"]),
          die.bottom - bar - 50, 0, True)

# ---------------------------------------------------------------------------
# Legend and run
# ---------------------------------------------------------------------------

swatch = 50.0
x = die.left
y = die.bottom - bar - 220
for name, color, text in groups:
    top.shapes(layer_of[name]).insert(pya.DBox(x, y, x + swatch, y + swatch).to_itype(layout.dbu))
    label(text, 50, x + swatch + 20, y)
    x += swatch + 60 + 30 * len(text)
label(f"run {run}", 50, die.left, y - 110)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, dither, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(die_layer, 0xFFFFFF, 0x000000, 1)
show(macro_layer, 0xF0F0F0, 0x404040, 0, 2)
for name, color, text in groups:
    show(layer_of[name], color, color, 0)
show(pin_layer, 0x000000, 0x000000, 0)
show(text_layer, 0x000000, 0x000000, 0)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(top.dbbox().enlarged(20, 20))
extent = top.dbbox().enlarged(20, 20)
image_width = int(width)
view.save_image(image, image_width, int(image_width * extent.height() / extent.width()))

# Generator and run as a text chunk after the header
with open(image, "rb") as png:
    data = png.read()
text = f"Software\0flow/unit_image.py (make cell-pictures), run {run}".encode("latin-1")
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
header_end = 8 + 25
with open(image, "wb") as png:
    png.write(data[:header_end] + chunk + data[header_end:])

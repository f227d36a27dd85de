# klayout -zz -r picture_final.py -rd layout_file=GDS -rd out=PNG -rd long_side=PIXELS
#   [-rd macro=CELL] [-rd macro_lef=LEF]
import re
import sys

import pya

view = pya.LayoutView()
view.load_layout(layout_file, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")

layout = view.active_cellview().layout()

# a top drawn from an unmerged GDS would show empty lanes
macro = globals().get("macro", "")
if macro:
    cell = layout.cell(macro)
    if cell is None or all(cell.shapes(index).is_empty() for index in layout.layer_indexes()):
        print(f"picture: {macro} has no layout in {layout_file}", file=sys.stderr)
        sys.exit(1)

# register files
# Their GDS cells are empty, so each one gets a boundary box of the size in
# its LEF, drawn with the lane outlines.
boundary = layout.layer(235, 0)
macro_lef = globals().get("macro_lef", "")
if macro_lef:
    text = open(macro_lef).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        cell = layout.cell(name)
        if cell is not None and cell.bbox().empty():
            cell.shapes(boundary).insert(pya.DBox(0, 0, float(width), float(height)))

# power straps
# The GDS has no nets, so straps are told from signal wires by width: every
# signal wire up to M7 is at most 32 nm wide, the narrowest strap 120 nm.
# Wires are copied to datatype 101 and straps to 100, which is drawn pale,
# else the M6 and M7 straps cover the lanes. The viewer is not editable, so
# the original shapes stay on datatype 0, which is not drawn.
strap_width = int(round(0.1 / layout.dbu))
for metal in [20, 30, 40, 50, 60, 70, 80, 90]:
    drawn = layout.find_layer(metal, 0)
    if drawn is None:
        continue
    straps = layout.layer(metal, 100)
    wires = layout.layer(metal, 101)
    for cell in layout.each_cell():
        for shape in cell.shapes(drawn).each():
            box = shape.bbox()
            target = straps if min(box.width(), box.height()) > strap_width else wires
            cell.shapes(target).insert(shape)

# drawing order, bottom up: (layer, datatype, colour, pattern)
# M7 goes first, because the top's M7 wires over the lanes are dense enough
# at this scale to hide the lanes' own layout.
styles = [
    (70, 101, 0xe0c060, 0),
    (19, 0, 0xdcdcdc, 0),
    (50, 100, 0xeeeeee, 0),
    (60, 100, 0xeeeeee, 0),
    (70, 100, 0xeeeeee, 0),
    (20, 101, 0x6fa8dc, 0),
    (30, 101, 0x93c47d, 0),
    (40, 101, 0xf6b26b, 0),
    (50, 101, 0xcc0000, 0),
    (60, 101, 0x674ea7, 0),
    (235, 0, 0x202020, 1),
]
view.clear_layers()
for layer, datatype, colour, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    if pattern == 1:
        node.width = 2
    view.insert_layer(view.end_layers(), node)

box = view.active_cellview().cell.dbbox()
scale = int(long_side) / max(box.width(), box.height())
view.zoom_fit()
view.save_image(out, round(box.width() * scale), round(box.height() * scale))

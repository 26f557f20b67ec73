# Routed picture of a layout, with a list of cells (name and outline in um,
# such as an ECO's added cells or the clock gates) drawn in red over it.
#
# klayout -zz -r scripts/routed_picture.py -rd gds=F.gds -rd cells=cells.txt
#   -rd png=OUT.png -rd width=600

import sys

import klayout.db as db
import klayout.lay as lay


def parameter(name):
    value = globals().get(name)
    if not value:
        print(f"routed-picture: -rd {name}=... is missing", file=sys.stderr)
        sys.exit(1)
    return value


gds_file = parameter("gds")
cells_file = parameter("cells")
png_file = parameter("png")
picture_width = int(parameter("width"))

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Marked cells on a layer of their own, widened by half a micron so that a
# single cell still shows at this scale
marks = layout.layer(db.LayerInfo(1000, 0, "marked cells"))
count = 0
with open(cells_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            continue
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        box = db.DBox(x1, y1, x2, y2).enlarged(0.5, 0.5)
        top.shapes(marks).insert(box)
        count += 1
if count == 0:
    print("routed-picture: no cell outlines in " + cells_file, file=sys.stderr)
    sys.exit(1)

# The routing layers M4 to M7 in grey, so that the macros and the wiring
# show, and the marks on top
view.add_missing_layers()
shown = {40: 0xd0d0d0, 50: 0xb0b0b0, 60: 0x8080c0, 70: 0x80a080}
for node in view.each_layer():
    if node.source_layer == 1000:
        node.fill_color = 0xff0000
        node.frame_color = 0xff0000
        node.dither_pattern = 0
        node.width = 1
    elif node.source_layer in shown and node.source_datatype == 0:
        node.fill_color = shown[node.source_layer]
        node.frame_color = shown[node.source_layer]
        node.dither_pattern = 1
    else:
        node.visible = False
view.set_config("background-color", "#ffffff")

box = top.dbbox()
height = int(round(picture_width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_file, picture_width, height)
print(f"routed-picture: {png_file}, {picture_width} x {height}, {count} cells marked")

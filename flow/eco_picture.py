# Renders the wires that a metal-only ECO changed: the shapes of Metal2,
# Metal3 and their vias that the ECO GDS adds to the released one (Metal2
# red, Metal3 blue, vias black) and those it takes away (orange), over the
# ECO's Metal1 to Metal3 wiring in grey, in a window around them.
# klayout -zz -r flow/eco_picture.py -rd start=GDS -rd final=GDS -rd png=PNG -rd size=800
import sys

import pya

CHANGED = [((10, 0), "Metal2", "#d01010"), ((30, 0), "Metal3", "#1040d0"),
           ((19, 0), "Via1", "#000000"), ((29, 0), "Via2", "#000000")]
REMOVED = "#f0a000"
CONTEXT = [(8, 0), (10, 0), (30, 0)]
MARGIN = 20.0


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def flat(layout, layer, box=None):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    top = layout.top_cell()
    if box is None:
        return pya.Region(top.begin_shapes_rec(index))
    return pya.Region(top.begin_shapes_rec_touching(index, box))


start_layout = read(start)
final_layout = read(final)
dbu = start_layout.dbu

# The changed shapes and their window.
changes = []
window = pya.Box()
removed = pya.Region()
for layer, name, colour in CHANGED:
    before = flat(start_layout, layer)
    after = flat(final_layout, layer)
    changes.append((after - before, name, colour))
    removed += before - after
changes.append((removed, "removed", REMOVED))
for difference, name, colour in changes:
    if not difference.is_empty():
        window += difference.bbox()
if window.empty():
    print("ECO PICTURE FAIL: the two GDS files have no changed Metal2, Metal3, Via1 or Via2 shape")
    sys.exit(1)
window = window.enlarged(int(MARGIN / dbu), int(MARGIN / dbu))

# A picture layout: context in grey, changes in colour, all flat in one cell.
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("ECO")
properties = []
for number, layer in enumerate(CONTEXT):
    index = picture.layer(200 + number, 0)
    cell.shapes(index).insert(flat(final_layout, layer, window) & pya.Region(window))
    properties.append((index, "#c8c8c8", 200 + number))
for number, (difference, name, colour) in enumerate(changes):
    index = picture.layer(300 + number, 0)
    cell.shapes(index).insert(difference)
    properties.append((index, colour, 300 + number))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, colour, number in properties:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
pixels = int(size)
width = max(200, int(pixels * window.width() / window.height()))
view.save_image(png, width, pixels)
box = pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu)
print(f"ECO PICTURE: {png}, window ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f}) um")

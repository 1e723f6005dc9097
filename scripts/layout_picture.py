# Draws a DEF with its LEF views into a PNG: klayout -b -r scripts/layout_picture.py
# -rd def=DEF -rd png=PNG -rd lefs="LEF LEF ..." [-rd marks=FILE] [-rd lines=FILE],
# where each line of a marks FILE gives a box in microns (x0 y0 x1 y1) to mark
# in red, and each line of a lines FILE a segment (x0 y0 x1 y1) to draw in blue.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
view.max_hier()


def draw(layer_number, color, shapes):
    layout = view.cellview(index).layout()
    layer = layout.layer(pya.LayerInfo(layer_number, 0))
    for shape in shapes:
        layout.top_cell().shapes(layer).insert(shape)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer_number, index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


def numbers(path):
    with open(path) as stream:
        return [[float(value) for value in line.split()] for line in stream if line.strip()]


# MARKS
# Each box is drawn at least 8 um wide, so that a single cell shows.
if globals().get("marks", ""):
    boxes = []
    smallest = 8.0
    for x0, y0, x1, y1 in numbers(marks):
        grow_x = max(0.0, (smallest - (x1 - x0)) / 2)
        grow_y = max(0.0, (smallest - (y1 - y0)) / 2)
        boxes.append(pya.DBox(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y))
    draw(1000, 0xff0000, boxes)

# LINES
if globals().get("lines", ""):
    draw(1001, 0x0050ff, [pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 2.0) for x0, y0, x1, y1 in numbers(lines)])

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, int(globals().get("width", "1400")), int(globals().get("height", "1000")))

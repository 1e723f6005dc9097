# Draws a DEF with its LEF views into a PNG: klayout -b -r scripts/layout_picture.py
# -rd def=DEF -rd png=PNG -rd lefs="LEF LEF ..." [-rd marks=FILE], where each
# line of FILE gives a box in microns (x0 y0 x1 y1) to mark in red.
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

# MARKS
# Each box is drawn at least 8 um wide, so that a single cell shows.
marks_file = globals().get("marks", "")
if marks_file:
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    layer = layout.layer(pya.LayerInfo(1000, 0, "MARKS"))
    smallest = 8.0
    with open(marks_file) as stream:
        for line in stream:
            x0, y0, x1, y1 = (float(value) for value in line.split())
            grow_x = max(0.0, (smallest - (x1 - x0)) / 2)
            grow_y = max(0.0, (smallest - (y1 - y0)) / 2)
            top.shapes(layer).insert(pya.DBox(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y))
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@%d" % (index + 1)
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, int(globals().get("width", "1400")), int(globals().get("height", "1000")))

# Draws a DEF with its LEF views into a PNG: klayout -b -r scripts/layout_picture.py
# -rd def=DEF -rd png=PNG -rd lefs="LEF LEF ...".
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, int(globals().get("width", "1400")), int(globals().get("height", "1000")))

# Layout picture from a DEF, for the README and the run records:
# klayout -zz -r flow/picture.py -rd def_file=DEF -rd png=PNG -rd size=PIXELS -rd lefs="LEF ..."
# With -rd window="X1 Y1 X2 Y2" (um) it draws that window alone, SIZE pixels
# wide and as high as the window's shape gives.
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = False
# The kit's LEF views name GDS cells that are not loaded here, so draw the LEF
# geometry instead
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.add_missing_layers()
view.max_hier()
width = height = int(size)
try:
    window
except NameError:
    window = ""
if window:
    x1, y1, x2, y2 = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
    height = max(1, round(width * (y2 - y1) / (x2 - x1)))
else:
    view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png, width, height)

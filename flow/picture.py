# Layout picture from a DEF, for the README and the run records:
# klayout -zz -r flow/picture.py -rd def_file=DEF -rd png=PNG -rd size=PIXELS -rd lefs="LEF ..."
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
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png, int(size), int(size))

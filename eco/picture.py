# Close-up of the patched layout with the ECO's new cells drawn over it:
# klayout -zz -r eco/picture.py -rd def_file=DEF -rd png=PNG -rd size=PIXELS -rd lefs="LEF ..."
#   -rd window="X1 Y1 X2 Y2" (um) -rd highlight=FILE (cell names, one a line; cells named eco_* too)
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "instance"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
names = set(open(highlight).read().split())
cellview = view.active_cellview()
layout = cellview.layout()
marker = layout.layer(pya.LayerInfo(1000, 0, "new cells"))
count = 0
for instance in cellview.cell.each_inst():
    name = instance.property("instance")
    if name in names or str(name).startswith("eco_"):
        cellview.cell.shapes(marker).insert(instance.bbox())
        count += 1
if count == 0:
    raise RuntimeError("picture: none of the new cells is in the layout")
view.add_missing_layers()
view.max_hier()

# New cells in solid red over the rest
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0

x1, y1, x2, y2 = (float(value) for value in window.split())
view.zoom_box(pya.DBox(x1, y1, x2, y2))
width = int(size)
height = max(1, round(width * (y2 - y1) / (x2 - x1)))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png, width, height)
print(f"picture: {count} new cells drawn")

# Layout picture of a DEF (with its LEFs) or a GDS, for the README and run records.
# Run as: klayout -zz -r scripts/layout_picture.py -rd layout=X.def -rd lefs="a.lef b.lef" -rd out=X.png
import pya

layout_file = layout
picture = out
width = int(globals().get("pixels", "900"))

options = pya.LoadLayoutOptions()
if layout_file.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
layer_properties = globals().get("lyp", "")
if layer_properties:
    view.load_layer_props(layer_properties)
else:
    view.add_missing_layers()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"wrote {picture} ({width} x {height})")

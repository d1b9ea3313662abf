# renders a DEF with its LEFs (or a GDS) to a PNG for the README
# usage: klayout -zz -r scripts/render_layout.py -rd layout=FILE -rd lefs=A.lef,B.lef -rd out=FILE.png -rd width=1200
import pya

lef_files = [name for name in lefs.split(",") if name] if "lefs" in globals() else []
pixels = int(width) if "width" in globals() else 1200

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# outlines and obstructions only: the grid and pin shapes would hide the floorplan
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source_name if hasattr(properties, "source_name") else properties.source
    keep = "OUTLINE" in properties.source.upper() or "BLK" in properties.source.upper()
    properties.visible = keep
    view.set_layer_properties(node, properties)
    node.next()

bounds = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(bounds.enlarged(bounds.width() * 0.01, bounds.height() * 0.01))
height = int(pixels * bounds.height() / bounds.width())
view.save_image(out, pixels, height)

# renders a placed DEF to a PNG for the README: macros as outlined boxes,
# standard cells as filled boxes, sizes from the LEFs' SIZE statements, fill
# and decap left out, and with -rd supply=LAYER the supply stripes on that layer
# usage: klayout -zz -r scripts/render_layout.py -rd layout=FILE.def -rd lefs=A.lef,B.lef -rd out=FILE.png -rd width=900
import re
import pya

pixels = int(width) if "width" in globals() else 900

sizes = {}
for lef in lefs.split(","):
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

text = open(layout).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
cell_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
die_layer = picture.layer(3, 0)
canvas.shapes(die_layer).insert(pya.DBox(*die))

placed = r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
for master, x, y, orient in re.findall(placed, components, re.S):
    if master not in sizes or re.match(r"sg13g2_(fill|decap)", master):
        continue
    across, up = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        across, up = up, across
    left = float(x) / units
    bottom = float(y) / units
    layer = cell_layer if master.startswith("sg13g2_") else macro_layer
    canvas.shapes(layer).insert(pya.DBox(left, bottom, left + across, bottom + up))

supply_layers = {}
if "supply" in globals():
    nets = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in nets.split("\n    - ")[1:]:
        net = block.split()[0]
        layer = supply_layers.setdefault(net, picture.layer(10 + len(supply_layers), 0))
        stripe = r"(?:ROUTED|NEW)\s+" + supply + r"\s+(\d+)[^(;]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)"
        for width, x1, y1, x2, y2 in re.findall(stripe, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / units / 2
            left, right = sorted((float(x1) / units, float(x2) / units))
            bottom, top = sorted((float(y1) / units, float(y2) / units))
            if left == right:
                left, right = left - half, right + half
            else:
                bottom, top = bottom - half, top + half
            canvas.shapes(layer).insert(pya.DBox(left, bottom, right, top))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = "placed"
styles = {1: ("#5b7db1", 0), 2: ("#c0701e", 1), 3: ("#303030", 1)}
for number, net in enumerate(supply_layers):
    styles[10 + number] = (("#c03030", "#30a040")[number % 2], 2)
for layer, (color, hollow) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer, index + 1)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = {0: 0, 1: 1, 2: 5}[hollow]
    properties.width = 2 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
bounds = pya.DBox(*die)
view.zoom_box(bounds.enlarged(bounds.width() * 0.01, bounds.height() * 0.01))
height = int(pixels * bounds.height() / bounds.width())
view.save_image(out, pixels, height)

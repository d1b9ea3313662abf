import fnmatch
import sys
import time

import pya

# Per layer: fill shapes (width, height in um) in the order they are tried,
# spacing between fill shapes, spacing of fill to drawn shapes, and layers
# whose shapes or edges keep fill away by the given distance (the kit's AFil,
# GFil, MFil and TMnFil rules). Metal fill keeps the rules' 0.42 um from wires
# and lies along the layer's routing direction after the squares. Metal5 and
# the top metals, mostly empty, are spaced wider to stay under the maximum
# densities.
def metal(layer, upright, space):
    strip = (1.0, 5.0) if upright else (5.0, 1.0)
    return dict(layer=layer, shapes=[(3.0, 3.0), strip, (1.0, 1.0)], space=space, clear=0.42,
                others={(26, 0): 1.0, (layer, 23): 0.0, (160, 0): 0.0}, edges={}, cells=False)


RULES = {
    "Activ": dict(layer=1, shapes=[(3.4, 3.4), (1.0, 1.0)], space=1.6, clear=0.42,
                  others={(5, 0): 1.1, (6, 0): 1.1, (26, 0): 1.0, (1, 23): 0.0},
                  edges={(31, 0): 1.0, (32, 0): 1.0, (46, 21): 1.5}, cells=True),
    "GatPoly": dict(layer=5, shapes=[(3.4, 3.4), (1.0, 1.0)], space=1.6, clear=1.1,
                    others={(1, 0): 1.1, (1, 22): 1.1, (6, 0): 1.1, (14, 0): 1.1, (7, 21): 1.1,
                            (28, 0): 1.1, (26, 0): 1.1, (31, 0): 1.1, (32, 0): 1.1, (5, 23): 0.0},
                    edges={}, cells=True),
    "Metal1": metal(8, False, 0.42),
    "Metal2": metal(10, True, 0.42),
    "Metal3": metal(30, False, 0.42),
    "Metal4": metal(50, True, 0.42),
    "Metal5": metal(67, False, 1.2),
    "TopMetal1": dict(layer=126, shapes=[(8.0, 8.0), (5.0, 5.0)], space=3.0, clear=3.0,
                      others={(26, 0): 4.9, (126, 23): 0.0}, edges={}, cells=False),
    "TopMetal2": dict(layer=134, shapes=[(8.0, 8.0), (5.0, 5.0)], space=3.0, clear=3.0,
                      others={(26, 0): 4.9, (134, 23): 0.0}, edges={}, cells=False),
}
TILE_UM = 200.0


def parse_pairs(text):
    pairs = []
    for entry in (text or "").split(";"):
        if entry.strip():
            key, value = entry.split(":", 1)
            pairs.append((key.strip(), [item.strip() for item in value.split(",") if item.strip()]))
    return pairs


def flat(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def square(region, distance_um, dbu):
    return region.sized(int(round(distance_um / dbu)), int(round(distance_um / dbu)), 2) \
        if distance_um > 0 else region.dup()


def main():
    for name in ("input", "output", "top", "layers"):
        if name not in globals():
            sys.exit(f"fill: -rd {name}=... is missing")
    layout = pya.Layout()
    layout.read(input)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"fill: {input} has no cell {top}")
    dbu = layout.dbu
    wanted = [name.strip() for name in layers.split(",") if name.strip()]
    for name in wanted:
        if name not in RULES:
            sys.exit(f"fill: no rules for layer {name}")
    # keepout: CELL_PATTERN:LAYER,...; the outlines of matching instances stay
    # free of fill on those layers (Activ and GatPoly keep clear of every
    # instance). bands: LAYER:FIRST,PITCH,WIDTH; east-west straps that a parent
    # level draws later, centred at FIRST + k * PITCH in this cell.
    keepouts = parse_pairs(globals().get("keepout", ""))
    bands = parse_pairs(globals().get("bands", ""))

    outline = pya.Region(top_cell.bbox())
    instance_boxes = {}
    for instance in top_cell.each_inst():
        instance_boxes.setdefault(instance.cell.name, pya.Region()).insert(instance.bbox())
    every_instance = pya.Region()
    for region in instance_boxes.values():
        every_instance += region
    every_instance.merge()

    for name in wanted:
        rule = RULES[name]
        started = time.time()
        blocked = square(flat(layout, top_cell, rule["layer"], 0), rule["clear"], dbu)
        blocked += square(flat(layout, top_cell, rule["layer"], 2), rule["clear"], dbu)
        blocked += square(flat(layout, top_cell, rule["layer"], 22), rule["space"], dbu)
        for (layer, datatype), distance in rule["others"].items():
            blocked += square(flat(layout, top_cell, layer, datatype), distance, dbu)
        for (layer, datatype), distance in rule["edges"].items():
            shapes = flat(layout, top_cell, layer, datatype)
            blocked += square(shapes, distance, dbu) - square(shapes, -distance, dbu)
        if rule["cells"]:
            blocked += every_instance
        for pattern, keepout_layers in keepouts:
            if name in keepout_layers:
                for cell_name, region in instance_boxes.items():
                    if fnmatch.fnmatch(cell_name, pattern):
                        blocked += square(region, rule["clear"], dbu)
        for band_layer, values in bands:
            if band_layer != name:
                continue
            first, pitch, width = (float(value) for value in values)
            box = outline.bbox()
            centre = first
            while centre - width / 2 < box.top * dbu:
                low = int(round((centre - width / 2 - rule["clear"]) / dbu))
                high = int(round((centre + width / 2 + rule["clear"]) / dbu))
                blocked.insert(pya.Box(box.left, low, box.right, high))
                centre += pitch
        blocked.merge()

        # Each pass places squares on a raster of size plus spacing. Tiles are
        # shrunk by half the spacing, so squares of neighbouring tiles keep it
        # too, and the smaller squares keep it from the larger ones.
        allowed = outline - blocked
        tile = int(round(TILE_UM / dbu))
        half = int(round(rule["space"] / 2 / dbu))
        box = outline.bbox()
        for width, height in rule["shapes"]:
            cell = layout.create_cell(f"FILL_{name}_{width:g}x{height:g}")
            shape = pya.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
            cell.shapes(layout.layer(rule["layer"], 22)).insert(shape)
            for x in range(box.left, box.right, tile):
                for y in range(box.bottom, box.top, tile):
                    window = pya.Box(x + half, y + half, min(x + tile, box.right) - half,
                                     min(y + tile, box.top) - half)
                    part = allowed & pya.Region(window)
                    if part.is_empty():
                        continue
                    top_cell.fill_region(part, cell.cell_index(), shape,
                                         pya.Vector(shape.width() + 2 * half, 0),
                                         pya.Vector(0, shape.height() + 2 * half), None, None,
                                         pya.Vector(), None, pya.Box())
            placed = pya.Region(top_cell.begin_shapes_rec(layout.layer(rule["layer"], 22)))
            allowed = allowed - square(placed, rule["space"], dbu)
        area = flat(layout, top_cell, rule["layer"], 0)
        area += flat(layout, top_cell, rule["layer"], 22)
        area.merge()
        density = 100.0 * area.area() / outline.area()
        print(f"fill {name}: density {density:.1f}% ({time.time() - started:.0f} s)")

    layout.write(output)


main()

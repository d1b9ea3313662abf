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


def square(region, distance):
    return region.sized(distance, distance, 2) if distance != 0 else region.dup()


def near(layout, cell, layer, datatype, search):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(pya.RecursiveShapeIterator(layout, cell, index, search, False))
    region.merge()
    return region


def spaced(boxes, half):
    # fill_region fits each polygon of the free region on a raster of its own,
    # so squares of two polygons split by a sliver narrower than the spacing
    # can come too close. Each square claims its box grown by half the
    # spacing, and a square whose claim overlaps another is kept only if it
    # overlaps none of those kept before it.
    footprints = pya.Region()
    for box in boxes:
        footprints.insert(box.enlarged(half, half))
    overlaps = footprints.merged(False, 2)
    if overlaps.is_empty():
        return boxes
    footprints.merged_semantics = False
    crowded = set(polygon.bbox() for polygon in footprints.overlapping(overlaps).each())
    kept = [box for box in boxes if box.enlarged(half, half) not in crowded]
    chosen = []
    for footprint in sorted(crowded, key=lambda box: (box.left, box.bottom)):
        if not any(footprint.overlaps(other) for other in chosen):
            chosen.append(footprint)
    return kept + [footprint.enlarged(-half, -half) for footprint in chosen]


def density(layout, cell, layer, outline, store):
    indexes = [index for index in (layout.find_layer(layer, 0), layout.find_layer(layer, 22))
               if index is not None]
    if not indexes:
        return 0.0
    area = pya.Region(pya.RecursiveShapeIterator(layout, cell, indexes), store).area()
    return 100.0 * area / outline.area()


def snap_pins(layout, grid):
    # The kit's 1P memories draw the VDD! pin of RM_IHPSG13_1P_BLDRV 1 nm off
    # the 5 nm grid, which the top's check reads inside each slice (rule 3.1
    # metal1_pin_Offgrid). Pin shapes make no mask, so such a box is rounded
    # inwards onto the grid and stays within its wire (rule 7.4 Pin). Labels
    # stay where they are.
    snapped, left = 0, 0
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.datatype != 2:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            for shape in list(shapes.each(pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths)):
                polygon = shape.polygon
                if all(point.x % grid == 0 and point.y % grid == 0 for point in polygon.each_point_hull()):
                    continue
                if not polygon.is_box():
                    left += 1
                    continue
                box = polygon.bbox()
                shapes.replace(shape, pya.Box(-(-box.left // grid) * grid, -(-box.bottom // grid) * grid,
                                              box.right // grid * grid, box.top // grid * grid))
                snapped += 1
    return snapped, left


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
    snapped, left = snap_pins(layout, int(round(0.005 / dbu)))
    print(f"fill: {snapped} pin boxes snapped to the 5 nm grid, {left} other pin shapes off it", flush=True)
    wanted = [name.strip() for name in layers.split(",") if name.strip()]
    for name in wanted:
        if name not in RULES:
            sys.exit(f"fill: no rules for layer {name}")
    # keepout: CELL_PATTERN:LAYER,...; the outlines of matching instances stay
    # free of fill on those layers (Activ and GatPoly keep clear of every
    # instance). bands: LAYER:AXIS,FIRST,PITCH,WIDTH; straps that a parent level
    # draws later across this cell, centred at FIRST + k * PITCH on AXIS (x for
    # north-south straps, y for east-west ones); a PITCH of 0 gives one strap.
    keepouts = parse_pairs(globals().get("keepout", ""))
    bands = parse_pairs(globals().get("bands", ""))

    outline = top_cell.bbox()
    tile = int(round(TILE_UM / dbu))

    # Instance outlines and the raster of each pass go to a layout of their
    # own. A query by tile finds the outlines quickly there, and a change to it
    # does not make the design's layout sort its instances again.
    sketch = pya.Layout()
    sketch.dbu = dbu
    outlines = sketch.create_cell("outlines")
    scratch = sketch.create_cell("scratch")
    named = set(cell.cell_index() for cell in layout.each_cell()
                if any(fnmatch.fnmatch(cell.name, pattern) for pattern, _ in keepouts))
    every_instance = pya.Region()
    named_boxes = []
    for instance in top_cell.each_inst():
        box = instance.bbox()
        every_instance.insert(box)
        if instance.cell_index in named:
            named_boxes.append((instance.cell.name, box))
    every_instance.merge()

    for name in wanted:
        rule = RULES[name]
        started = time.time()
        clear = int(round(rule["clear"] / dbu))
        space = int(round(rule["space"] / dbu))
        half = int(round(rule["space"] / 2 / dbu))

        # shapes that keep fill away, with their distance in dbu
        sources = [((rule["layer"], 0), clear, False), ((rule["layer"], 2), clear, False),
                   ((rule["layer"], 22), space, False)]
        sources += [(key, int(round(distance / dbu)), False) for key, distance in rule["others"].items()]
        sources += [(key, int(round(distance / dbu)), True) for key, distance in rule["edges"].items()]
        reach = max(distance for _, distance, _ in sources) + space

        # A kept-out instance is not read inside: its outline, grown by the
        # clearance, is blocked instead.
        coarse_layer = sketch.layer()
        coarse_shapes = outlines.shapes(coarse_layer)
        if rule["cells"]:
            coarse_shapes.insert(every_instance)
        for pattern, keepout_layers in keepouts:
            if name in keepout_layers:
                for cell_name, box in named_boxes:
                    if fnmatch.fnmatch(cell_name, pattern):
                        coarse_shapes.insert(box.enlarged(clear, clear))
        for band_layer, values in bands:
            if band_layer != name:
                continue
            axis = values[0]
            if axis not in ("x", "y"):
                sys.exit(f"fill: band axis {axis} is neither x nor y")
            first, pitch, width = (float(value) for value in values[1:])
            end = (outline.right if axis == "x" else outline.top) * dbu
            centre = first
            while centre - width / 2 < end:
                low = int(round((centre - width / 2) / dbu)) - clear
                high = int(round((centre + width / 2) / dbu)) + clear
                if axis == "x":
                    coarse_shapes.insert(pya.Box(low, outline.bottom, high, outline.top))
                else:
                    coarse_shapes.insert(pya.Box(outline.left, low, outline.right, high))
                if pitch <= 0:
                    break
                centre += pitch

        fills = []
        for width, height in rule["shapes"]:
            cell_name = f"FILL_{name}_{width:g}x{height:g}"
            cell = layout.cell(cell_name)
            shape = pya.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
            if cell is None:
                cell = layout.create_cell(cell_name)
                cell.shapes(layout.layer(rule["layer"], 22)).insert(shape)
            fills.append((cell.cell_index(), shape, sketch.create_cell(cell_name).cell_index()))

        # Tiles are shrunk by half the spacing, so squares of neighbouring
        # tiles keep it too. Only shapes within reach of the free area are
        # flattened.
        chosen = []
        for x in range(outline.left, outline.right, tile):
            for y in range(outline.bottom, outline.top, tile):
                window = pya.Box(x + half, y + half, min(x + tile, outline.right) - half,
                                 min(y + tile, outline.top) - half)
                if window.width() <= 0 or window.height() <= 0:
                    continue
                coarse = pya.Region(pya.RecursiveShapeIterator(sketch, outlines, coarse_layer, window, False))
                allowed = pya.Region(window) - coarse
                if allowed.is_empty():
                    continue

                search = square(allowed, reach)
                blocked = pya.Region()
                for (layer, datatype), distance, edges in sources:
                    shapes = near(layout, top_cell, layer, datatype, search)
                    if edges:
                        blocked += square(shapes, distance) - square(shapes, -distance)
                    else:
                        blocked += square(shapes, distance)
                allowed -= blocked

                # each pass places its shape on a raster of size plus spacing,
                # and the next pass keeps the spacing from what was placed
                for fill_index, shape, stand_in in fills:
                    if allowed.is_empty():
                        break
                    scratch.clear_insts()
                    scratch.fill_region(allowed, stand_in, shape,
                                        pya.Vector(shape.width() + 2 * half, 0),
                                        pya.Vector(0, shape.height() + 2 * half), None, None,
                                        pya.Vector(), None, pya.Box())
                    boxes = [shape.transformed(trans) for instance in scratch.each_inst()
                             for trans in instance.cell_inst.each_trans()]
                    if not boxes:
                        continue
                    placed = pya.Region()
                    for box in spaced(boxes, half):
                        chosen.append((fill_index, box))
                        placed.insert(box)
                    allowed -= square(placed, space)

        # inserted after the last tile, since the next query of the layout
        # would sort the top cell's instances again after each insertion
        for fill_index, box in chosen:
            top_cell.insert(pya.CellInstArray(fill_index, pya.Trans(box.left, box.bottom)))
        for fill_index, _, _ in fills:
            if layout.cell(fill_index).parent_cells() == 0:
                layout.delete_cell(fill_index)
        print(f"fill {name}: {len(chosen)} shapes ({time.time() - started:.0f} s)", flush=True)

    layout.write(output)

    # densities of the written layout over its outline
    check = pya.Layout()
    check.read(output)
    store = pya.DeepShapeStore()
    started = time.time()
    for name in wanted:
        value = density(check, check.cell(top), RULES[name]["layer"], check.cell(top).bbox(), store)
        print(f"fill {name}: density {value:.1f}%", flush=True)
    print(f"fill: densities measured in {time.time() - started:.0f} s")


main()

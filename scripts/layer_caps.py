# Fits the capacitance per um of each routing layer to an extraction: every
# routed signal net's total capacitance in a SPEF (PIN_CAP NONE) against its
# wire length on each layer and its via count, by least squares.
# usage: openroad -python -exit scripts/layer_caps.py FINAL.odb CORNER.spef
import re
import sys

import odb

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_spef(path):
    names = {}
    caps = {}
    scale = 1.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                caps[names.get(key, key)] = float(cap) * scale
    return caps


def lengths(net):
    per_layer = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                vias += 1
                continue
            layer = shape.getTechLayer().getName()
            box = shape.getBox()
            if layer in per_layer:
                per_layer[layer] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / 1000.0
    return [per_layer[layer] for layer in LAYERS] + [vias]


def solve(rows, values):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column and matrix[column][column]:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_caps.py FINAL.odb CORNER.spef")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    caps = read_spef(sys.argv[2])
    rows = []
    values = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getWire() is None:
            continue
        name = net.getName().replace("\\", "")
        if name not in caps:
            continue
        row = lengths(net)
        if sum(row[:-1]) < 20.0:
            continue
        rows.append(row)
        values.append(caps[name])
    if len(rows) < 100:
        sys.exit(f"layer_caps: only {len(rows)} nets matched between the database and the SPEF")
    fit = solve(rows, values)
    print(f"{len(rows)} nets of 20 um and more")
    print(f"{'layer':<10} {'fit fF/um':>10} {'nets mostly on it':>18} {'their median fF/um':>19}")
    for index, layer in enumerate(LAYERS):
        ratios = sorted(value / sum(row[:-1]) for row, value in zip(rows, values)
                        if row[index] > 0.8 * sum(row[:-1]))
        median = f"{ratios[len(ratios) // 2]:.4f}" if ratios else "-"
        print(f"{layer:<10} {fit[index]:>10.4f} {len(ratios):>18} {median:>19}")
    print(f"{'via':<10} {fit[-1]:>10.4f} fF each")


if __name__ == "__main__":
    main()

import argparse
import math
import os
import re
import sys

import odb

UTILISATION_TARGET = 0.53
UTILISATION_TOLERANCE = 0.03
CHANNEL_LIMIT_UM = 30.0
SPARE_DISTANCE_UM = 150.0
DECAP_SHARE = 0.5

# a spare group: two NAND2, two NOR2, two inverters, a MUX2 and a scan flop
SPARE_KINDS = {"nand2": 2, "nor2": 2, "inv": 2, "mux2": 1, "sdf": 1}
SPARE_PREFIX = "spare_"
DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")
UNSIZED = re.compile(r"^sg13g2_(buf|dlygate|antenna|fill|decap)")
TIES = re.compile(r"^sg13g2_tie")
# buffers and the delay cells that hold repair puts ahead of them
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
ANTENNA = re.compile(r"^sg13g2_antenna")


def cannot_read(message):
    print(f"FAIL layout_targets: {message}")
    sys.exit(2)


def load(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        cannot_read(f"{path} does not name a readable database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        cannot_read(f"{path} holds no design")
    return chip.getBlock()


def area(master, micron):
    return master.getWidth() * master.getHeight() / micron / micron


def utilisation(block, micron):
    cells = sized = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area(master, micron)
        elif master.getType() == "CORE":
            cells += area(master, micron)
            if not UNSIZED.match(master.getName()):
                sized += area(master, micron)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron / micron
    placed_share = (cells + macros) / core_area
    sized_share = (sized + macros) / core_area
    print(f"{'figure':<34} {'value':>12}")
    print(f"{'standard-cell area, placed um2':<34} {cells:12.0f}")
    print(f"{'standard-cell area, sized um2':<34} {sized:12.0f}")
    print(f"{'macro area um2':<34} {macros:12.0f}")
    print(f"{'core area um2':<34} {core_area:12.0f}")
    print(f"{'utilisation as placed %':<34} {100 * placed_share:12.1f}")
    print(f"{'utilisation as sized %':<34} {100 * sized_share:12.1f}")
    if abs(sized_share - UTILISATION_TARGET) > UTILISATION_TOLERANCE:
        print(f"FAIL utilisation as sized is {100 * sized_share:.1f}%, not {100 * UTILISATION_TARGET:.0f}%")
        return 1
    return 0


def channels(block, micron):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "swp_slice"),
                    key=lambda inst: inst.getBBox().xMin())
    if len(slices) != 4:
        cannot_read(f"expected four slices in the top, found {len(slices)}")
    failures = 0
    for west, east in zip(slices, slices[1:]):
        width = (east.getBBox().xMin() - west.getBBox().xMax()) / micron
        print(f"channel {west.getName()} to {east.getName()}: {width:.2f} um")
        if width > CHANNEL_LIMIT_UM or width < 0:
            print(f"FAIL channel between {west.getName()} and {east.getName()} is {width:.2f} um, over {CHANNEL_LIMIT_UM:g}")
            failures += 1
    return failures


def spare_kind(master_name):
    match = re.match(r"^sg13g2_(nand2|nor2|inv|mux2|sdf)", master_name)
    return match[1] if match else None


def tied(inst):
    """Every input of a spare reaches a tie cell or a supply net."""
    for iterm in inst.getITerms():
        # the spare flop hangs on the level's clock, so a change needs no new branch
        if not iterm.isInputSignal() or iterm.getMTerm().getName() == "CLK":
            continue
        net = iterm.getNet()
        if net is None:
            return False
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers or not all(TIES.match(driver.getInst().getMaster().getName()) for driver in drivers):
            return False
    return True


def centre(inst, micron):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)


def spares(block, micron):
    failures = 0
    found = {kind: [] for kind in SPARE_KINDS}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        name = master.getName()
        if inst.getName().startswith(SPARE_PREFIX) and not TIES.match(name):
            kind = spare_kind(name)
            if kind is None:
                print(f"FAIL spare {inst.getName()} is a {name}, not a spare kind")
                failures += 1
                continue
            if not tied(inst):
                print(f"FAIL spare {inst.getName()} has an input that is not tied")
                failures += 1
            found[kind].append(centre(inst, micron))
        elif not (FILL.match(name) or DECAP.match(name) or TIES.match(name)):
            cells.append((inst.getName(), centre(inst, micron)))
    print("spares: " + ", ".join(f"{len(points)} {kind}" for kind, points in found.items()))

    # spares binned on a grid of the distance, so each cell looks at nine bins
    bins = {kind: {} for kind in SPARE_KINDS}
    for kind, points in found.items():
        for x, y in points:
            bins[kind].setdefault((int(x // SPARE_DISTANCE_UM), int(y // SPARE_DISTANCE_UM)), []).append((x, y))
    far, worst = 0, (0.0, "", "")
    for name, (x, y) in cells:
        column, row = int(x // SPARE_DISTANCE_UM), int(y // SPARE_DISTANCE_UM)
        for kind, count in SPARE_KINDS.items():
            distances = sorted(math.hypot(x - sx, y - sy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                               for sx, sy in bins[kind].get((column + dx, row + dy), []))
            distance = distances[count - 1] if len(distances) >= count else math.inf
            if distance > SPARE_DISTANCE_UM:
                far += 1
                if far <= 5:
                    print(f"FAIL cell {name} at ({x:.1f}, {y:.1f}) has fewer than {count} spare {kind} within {SPARE_DISTANCE_UM:g} um")
                break
            if distance > worst[0]:
                worst = (distance, name, kind)
    if far:
        print(f"FAIL {far} of {len(cells)} cells lack a spare group within {SPARE_DISTANCE_UM:g} um")
        failures += 1
    else:
        print(f"spares: every one of {len(cells)} cells has a spare group within {SPARE_DISTANCE_UM:g} um, "
              f"the farthest {worst[0]:.1f} um ({worst[2]} from {worst[1]})")
    return failures


def decap(block, micron):
    rows = sum(row.getSite().getWidth() * row.getSite().getHeight() * row.getSiteCount()
               for row in block.getRows()) / micron / micron
    # the kit's decap cells are of class CORE SPACER, like its fillers
    cells = decaps = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if DECAP.match(master.getName()):
            decaps += area(master, micron)
        elif not master.isBlock() and master.getType().startswith("CORE") and not FILL.match(master.getName()):
            cells += area(master, micron)
    free = rows - cells
    share = decaps / free if free > 0 else 0.0
    print(f"decap: rows {rows:.0f} um2, cells {cells:.0f} um2, free {free:.0f} um2, decap {decaps:.0f} um2 ({100 * share:.1f}% of free)")
    if share < DECAP_SHARE:
        print(f"FAIL decap fills {100 * share:.1f}% of the free row area, under {100 * DECAP_SHARE:.0f}%")
        return 1
    return 0


def port_buffer(net, direction):
    """the buffer at a port's net: the one load of an input, the driver of an output"""
    cells = [iterm for iterm in net.getITerms() if not ANTENNA.match(iterm.getInst().getMaster().getName())]
    if direction == "INPUT":
        loads = [iterm for iterm in cells if iterm.isInputSignal()]
        if len(cells) == len(loads) == 1 and BUFFER.match(loads[0].getInst().getMaster().getName()):
            return loads[0].getInst()
    else:
        drivers = [iterm for iterm in cells if iterm.isOutputSignal()]
        if len(drivers) == 1 and BUFFER.match(drivers[0].getInst().getMaster().getName()):
            return drivers[0].getInst()
    return None


def port_buffers(block, slice_block):
    """every signal port meets a buffer, at the top or behind the slice pin it goes to"""
    slice_ports = {bterm.getName(): bterm for bterm in slice_block.getBTerms()}
    at_top = in_slice = 0
    failures = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        direction = bterm.getIoType()
        if port_buffer(net, direction):
            at_top += 1
            continue
        iterms = [iterm for iterm in net.getITerms() if not ANTENNA.match(iterm.getInst().getMaster().getName())]
        if len(iterms) != 1 or iterms[0].getInst().getMaster().getName() != slice_block.getName():
            print(f"FAIL port {bterm.getName()} has no buffer at the top and does not go to one slice pin alone")
            failures += 1
            continue
        pin = iterms[0].getMTerm().getName()
        inner = slice_ports.get(pin)
        if inner is None or inner.getNet() is None or port_buffer(inner.getNet(), direction) is None:
            print(f"FAIL port {bterm.getName()} goes to {iterms[0].getInst().getName()}/{pin}, "
                  f"which has no buffer inside the slice")
            failures += 1
            continue
        in_slice += 1
    print(f"ports buffered at the top: {at_top}")
    print(f"ports buffered behind their slice pin: {in_slice}")
    print(f"ports without a buffer: {failures}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["utilisation", "channels", "spares", "port_buffers"])
    parser.add_argument("odb")
    parser.add_argument("--slice", help="the slice's database, for port_buffers")
    parser.add_argument("--case", help="a test case: Python that changes the block first")
    arguments = parser.parse_args()
    block = load(arguments.odb)
    slice_block = None
    if arguments.check == "port_buffers":
        if not arguments.slice:
            cannot_read("port_buffers needs the slice's database (--slice)")
        slice_block = load(arguments.slice)
    if arguments.case:
        print(f"layout_targets: case {arguments.case}")
        with open(arguments.case) as stream:
            exec(stream.read(), {"block": block, "slice_block": slice_block, "odb": odb})
    micron = block.getDbUnitsPerMicron()
    print(f"{block.getName()}: {arguments.odb}")
    if arguments.check == "utilisation":
        failures = utilisation(block, micron)
    elif arguments.check == "channels":
        failures = channels(block, micron)
    elif arguments.check == "port_buffers":
        failures = port_buffers(block, slice_block)
    else:
        failures = spares(block, micron) + decap(block, micron)
    if failures:
        sys.exit(1)
    print(f"layout_targets: {arguments.check} met")


if __name__ == "__main__":
    main()

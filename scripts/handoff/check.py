#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
# nominal supply of each corner's Liberty
CORNERS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
# slack of the hand-off SDC against the constraints, in ns: one unit of the
# summaries' last digit
TOLERANCE = 0.00011

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis",
    "set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "current_design", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_view(folder, name, head=None):
    """The view's text, or its first bytes for a GDS or SPEF, which can run to gigabytes."""
    path = folder / name
    if not path.is_file():
        fail(f"{name} is missing")
        return None
    if path.stat().st_size == 0:
        fail(f"{name} is empty")
        return None
    if head:
        with path.open("rb") as stream:
            return stream.read(head)
    return path.read_text(errors="replace")


def sdc_commands(text):
    """Commands of an SDC file with their line numbers, continuations joined."""
    commands = []
    pending, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if line.strip().startswith("#") or not line.strip():
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        for command in re.split(r";(?![^{]*})", pending):
            if command.strip():
                commands.append((start, command.strip()))
        pending = ""
    if pending:
        commands.append((start, pending.strip()))
    return commands


def check_sdc(name, text):
    budgets = 0
    seen = set()
    for number, command in sdc_commands(text):
        word = command.split()[0]
        where = f"{name} line {number}"
        if word == "source":
            fail(f"{where} sources {command.split()[1] if len(command.split()) > 1 else 'a file'}")
            continue
        if word not in SDC_COMMANDS:
            fail(f"{where}: {word} is no SDC command")
            continue
        seen.add(word)
        if "{*}" in command:
            fail(f"{where} expands a list: {command[:120]}")
        # braced names are literal, and brackets may hold only object queries
        # and lists of them, innermost first
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        while True:
            queries = re.findall(r"\[([^\[\]]*)\]", bare)
            computed = [query for query in queries if query.split()[0] not in SDC_QUERIES]
            for query in computed:
                fail(f"{where} computes [{query}]")
            if not queries or computed:
                break
            bare = re.sub(r"\[[^\[\]]*\]", "", bare)
        if not computed and re.search(r"[\[\]$\"]", bare):
            fail(f"{where} is not literal: {command[:120]}")
        if word in ("set_input_delay", "set_output_delay"):
            budgets += 1
            if "-reference_pin" not in command:
                fail(f"{where}: port budget not counted from a reference register")
    for word in ("create_clock", "set_propagated_clock", "set_case_analysis", "set_timing_derate",
                 "set_input_delay", "set_output_delay", "set_load", "set_driving_cell"):
        if word not in seen:
            fail(f"{name} has no {word}")
    return budgets


def check_lef(name, text, level, supply_layer, obstructed):
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{name} has no macro {level}")
        return
    body = macro.group(1)
    pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)
    signals = [pin for pin, text in pins if re.search(r"USE SIGNAL|USE CLOCK", text)]
    if not signals:
        fail(f"{name} has no signal pins")
    for use in ("POWER", "GROUND"):
        supplies = [(pin, text) for pin, text in pins if f"USE {use} " in text]
        if not supplies:
            fail(f"{name} has no {use.lower()} pin")
        for pin, text in supplies:
            layers = set(re.findall(r"LAYER (\S+) ;", text))
            if supply_layer and supply_layer not in layers:
                fail(f"{name}: {use.lower()} pin {pin} has no shape on {supply_layer} ({', '.join(sorted(layers))})")
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = set(re.findall(r"LAYER (\S+) ;", obs.group(1))) if obs else set()
    for layer in obstructed:
        if layer not in layers:
            fail(f"{name} obstructs nothing on {layer}")
    supplies = sum(1 for _, text in pins if re.search(r"USE (POWER|GROUND) ", text))
    print(f"handoff: {name}: {len(signals)} signal pins, {supplies} supply pins, "
          f"obstructions on {', '.join(sorted(layers)) or 'no layer'}")


def check_lib(name, text, level, voltage):
    if not re.search(rf"^\s*cell \(\"?{re.escape(level)}\"?\)", text, re.M):
        fail(f"{name} has no cell {level}")
    arcs = len(re.findall(r"^\s*timing\(\)", text, re.M))
    if arcs == 0:
        fail(f"{name} has no timing arc")
    nominal = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    if not nominal or abs(float(nominal.group(1)) - voltage) > 1e-6:
        fail(f"{name} is not at {voltage} V ({nominal.group(1) if nominal else 'no nom_voltage'})")
    print(f"handoff: {name}: {arcs} timing arcs at {nominal.group(1) if nominal else '?'} V")


def read_summary(path):
    if not path.is_file():
        fail(f"cannot read {path}")
        return None
    lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 2 or len(lines[0]) != len(lines[1]) or lines[0][0] != "mode":
        fail(f"{path}: unparsed summary")
        return None
    row = dict(zip(lines[0], lines[1]))
    try:
        for check in ("setup", "hold"):
            for key in ("wns_ns", "tns_ns"):
                row[f"{check}_{key}"] = float(row[f"{check}_{key}"])
            for key in ("inputs_ns", "outputs_ns"):
                value = row[f"{check}_{key}"]
                row[f"{check}_{key}"] = None if value == "none" else float(value)
            row[f"{check}_failing"] = int(row[f"{check}_failing"])
        row["unannotated"] = int(row["unannotated"])
    except (KeyError, ValueError):
        fail(f"{path}: unparsed summary")
        return None
    return row


def ns(value):
    return "none" if value is None else f"{value:.4f}"


def differs(first, second):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > TOLERANCE


def compare_timing(folder):
    """The hand-off SDC against the constraints in the session that wrote it, and
    against the constraints read with one corner alone, as sign-off reads them."""
    checks = ("setup", "hold")
    figures = ("wns_ns", "tns_ns", "failing", "inputs_ns", "outputs_ns")
    heading = f"{'worst':>8} {'total':>9} {'fail':>4} {'inputs':>8} {'outputs':>8}"
    print(f"{'':16}   {'constraints':<41}   {'hand-off SDC':<41}   one corner alone, less the hand-off SDC")
    print(f"{'':16} " + "   ".join([heading] * 2) + f"   {'worst':>8} {'inputs':>8} {'outputs':>8}")
    largest = (0.0, "")
    for mode in MODES:
        for corner in CORNERS:
            original = read_summary(folder / f"constraints_{mode}_{corner}.tsv")
            handoff = read_summary(folder / f"handoff_{mode}_{corner}.tsv")
            single = read_summary(folder / f"single_{mode}_{corner}.tsv")
            if original is None or handoff is None or single is None:
                continue
            where = f"{mode} {corner}"
            if original["unannotated"] != handoff["unannotated"]:
                fail(f"{where}: {handoff['unannotated']} drivers without parasitics on the hand-off netlist, "
                     f"{original['unannotated']} on the database")
            for check in checks:
                values = [[row[f"{check}_{key}"] for key in figures] for row in (original, handoff, single)]
                columns = [f"{wns:8.4f} {tns:9.4f} {count:4d} {ns(inputs):>8} {ns(outputs):>8}"
                           for wns, tns, count, inputs, outputs in values[:2]]
                deltas = []
                for index in (0, 3, 4):
                    first, second = values[2][index], values[1][index]
                    if first is None or second is None:
                        deltas.append("none" if first is second else "differs")
                        continue
                    deltas.append(f"{first - second:+.4f}")
                    if abs(first - second) > abs(largest[0]):
                        largest = (first - second, f"{where} {check}")
                print(f"{mode:5} {corner:4} {check:5} " + "   ".join(columns) +
                      "   " + " ".join(f"{delta:>8}" for delta in deltas))

                for key, name in zip(figures, ("worst slack", "total negative slack", "failing endpoints",
                                               "slack from the inputs", "slack to the outputs")):
                    first, second = original[f"{check}_{key}"], handoff[f"{check}_{key}"]
                    if key == "failing":
                        if first != second:
                            fail(f"{where} {check} {name} {second} with the hand-off SDC, {first} with the constraints")
                    elif differs(first, second):
                        fail(f"{where} {check} {name} {ns(second)} ns with the hand-off SDC, {ns(first)} ns with the "
                             "constraints")
                if original[f"{check}_endpoint"] != handoff[f"{check}_endpoint"]:
                    print(f"note: {where} {check} worst endpoint {handoff[f'{check}_endpoint']} with the hand-off "
                          f"SDC, {original[f'{check}_endpoint']} with the constraints")
    print(f"handoff: the constraints read with one corner alone differ from the hand-off SDC by at most "
          f"{largest[0]:+.4f} ns{' (' + largest[1] + ')' if largest[1] else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--supply-layer", default="")
    parser.add_argument("--obstructed", default="", help="layers, comma-separated")
    parser.add_argument("--timing", type=Path, help="summaries of the constraints and of the hand-off SDC")
    args = parser.parse_args()
    folder, level = args.folder, args.level
    if not folder.is_dir():
        print(f"FAIL cannot read {folder}")
        return 1

    gds = read_view(folder, f"{level}.gds", head=4)
    if gds is not None and gds[:4] != b"\x00\x06\x00\x02":
        fail(f"{level}.gds does not begin with a GDSII header")
    netlist = read_view(folder, f"{level}.v")
    if netlist is not None and not re.search(rf"^module {re.escape(level)}\b", netlist, re.M):
        fail(f"{level}.v has no module {level}")
    lef = read_view(folder, f"{level}.lef")
    obstructed = [layer for layer in args.obstructed.split(",") if layer]
    if lef is not None:
        check_lef(f"{level}.lef", lef, level, args.supply_layer, obstructed)
    for corner, voltage in CORNERS.items():
        lib = read_view(folder, f"{level}_{corner}.lib")
        if lib is not None:
            check_lib(f"{level}_{corner}.lib", lib, level, voltage)
        spef = read_view(folder, f"{level}_{corner}.spef", head=4096)
        design = re.search(r'^\*DESIGN "([^"]*)"', spef.decode(errors="replace"), re.M) if spef else None
        if spef is not None and (not design or design.group(1) != level):
            fail(f"{level}_{corner}.spef is not an extraction of {level}")
    for mode in MODES:
        sdc = read_view(folder, f"{level}_{mode}.sdc")
        if sdc is not None:
            budgets = check_sdc(f"{level}_{mode}.sdc", sdc)
            print(f"handoff: {level}_{mode}.sdc: {budgets} port budgets")
    if args.timing:
        compare_timing(args.timing)

    if failures:
        print(f"handoff: {len(failures)} failures in {folder}")
        return 1
    print(f"handoff: every view of {level} in {folder} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import csv
import sys

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# the requirement's limits and the architecture's budget, slow corner, in ns
INSERTION_LIMIT = 5.1
SKEW_LIMIT = 0.7
BUDGET = {
    "slice pin latency": 2.5,
    "latency inside a slice": 1.8,
    "skew inside a slice": 0.25,
    "skew between slice pins": 0.15,
    "skew between top sinks and slices": 0.3,
}


def cannot_read(message):
    print(f"FAIL clock_tree: {message}")
    sys.exit(2)


def read_sinks(path):
    pins, sinks = {}, {part: [] for part in ["top", *SLICES]}
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        cannot_read(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["part", "kind", "pin", "latency_ns"]:
        cannot_read(f"{path} does not start with the sink table's header")
    for number, row in enumerate(rows[1:], start=2):
        try:
            part, kind, pin, latency = row
            latency = float(latency)
        except ValueError:
            cannot_read(f"{path}:{number}: unparsed row {row}")
        if part not in sinks or kind not in ("pin", "sink") or (kind == "pin" and part == "top"):
            cannot_read(f"{path}:{number}: unknown part or kind in {row}")
        if kind == "pin":
            pins[part] = latency
        else:
            sinks[part].append((latency, pin))
    for part, found in sinks.items():
        if not found:
            cannot_read(f"{path} holds no clock sink in {part}")
    for slice_name in SLICES:
        if slice_name not in pins:
            cannot_read(f"{path} holds no clock pin arrival for {slice_name}")
    return pins, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", help="sink table written by flat_timing.tcl")
    arguments = parser.parse_args()
    pins, sinks = read_sinks(arguments.sinks)

    everything = [entry for part in sinks.values() for entry in part]
    latest, earliest = max(everything), min(everything)
    slice_sinks = [entry for name in SLICES for entry in sinks[name]]
    top_sinks = sinks["top"]

    print(f"{len(everything)} sinks of clk, {len(top_sinks)} in the top")
    print(f"{'figure':<44} {'ns':>8} {'limit':>8}")
    failures = 0

    def line(name, value, limit, binding):
        nonlocal failures
        over = value > limit
        mark = ("FAIL" if binding else "over budget") if over else ""
        failures += over and binding
        print(f"{name:<44} {value:8.3f} {limit:8.3f} {mark}")

    line("insertion, block-wide", latest[0], INSERTION_LIMIT, True)
    line("skew, block-wide", latest[0] - earliest[0], SKEW_LIMIT, True)
    for name in SLICES:
        inside = sinks[name]
        line(f"{name} pin latency", pins[name], BUDGET["slice pin latency"], False)
        line(f"{name} latency inside", max(inside)[0] - pins[name], BUDGET["latency inside a slice"], False)
        line(f"{name} skew inside", max(inside)[0] - min(inside)[0], BUDGET["skew inside a slice"], False)
    line("skew between slice pins", max(pins.values()) - min(pins.values()), BUDGET["skew between slice pins"], False)
    # The top's sinks are balanced to the slices' total: the top's earliest and
    # latest sinks against the slices' earliest and latest.
    top_against_slices = max(abs(max(top_sinks)[0] - max(slice_sinks)[0]), abs(min(top_sinks)[0] - min(slice_sinks)[0]))
    line("skew between top sinks and slices", top_against_slices, BUDGET["skew between top sinks and slices"], False)
    print(f"latest sink {latest[1]} at {latest[0]:.3f} ns, earliest {earliest[1]} at {earliest[0]:.3f} ns")
    mean = sum(latency for latency, _ in everything) / len(everything)
    print(f"mean insertion {mean:.3f} ns over {len(everything)} sinks")

    if failures:
        print(f"FAIL clock_tree: {failures} of the specification's clock limits missed")
        sys.exit(1)
    print("clock_tree: insertion and skew within the specification's limits")


if __name__ == "__main__":
    main()

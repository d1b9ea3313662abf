import argparse
import csv
import json
import re
import sys
from pathlib import Path

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
RAILS = {"VDD": "POWER", "VSS": "GROUND"}

# the specification's limit at 1.25 times peak power, and so at peak
PEAK_LIMIT_PCT = 1.6
SCALED_LIMIT_PCT = 2.0
SCALE = 1.25


def cannot_read(message):
    print(f"FAIL ir_levels: {message}")
    sys.exit(2)


def slice_drops(run):
    """The slice's drop on each rail as its sign-off run judged it, in percent of the supply."""
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        cannot_read(f"cannot read {path}: {error}")
    items = {item.get("name"): item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            cannot_read(f"{path} has no ir item drop/{rail}")
        match = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if not match:
            cannot_read(f"{path}: drop/{rail} reads {item.get('text')!r}, with no figure")
        drops[rail] = float(match[1])
    return drops


def top_drops(run, supply):
    """The top's drop at each slice's supply terminal, in percent of the supply."""
    drops = {}
    for rail, use in RAILS.items():
        path = run / "ir" / f"{rail}.voltage.csv"
        try:
            with open(path, newline="") as stream:
                rows = list(csv.DictReader(stream))
        except OSError as error:
            cannot_read(f"cannot read {path}: {error.strerror}")
        found = {}
        for row in rows:
            name = (row.get("Instance") or "").replace("\\", "")
            if name in SLICES:
                try:
                    volts = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    cannot_read(f"{path}: unparsed row {row}")
                drop = supply - volts if use == "POWER" else volts
                found[name] = max(found.get(name, drop), drop)
        missing = [name for name in SLICES if name not in found]
        if missing:
            cannot_read(f"{path} gives no voltage for {', '.join(missing)}")
        drops[rail] = {name: 100 * drop / supply for name, drop in found.items()}
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-run", type=Path, required=True, help="the slice's sign-off folder")
    parser.add_argument("--top-run", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power corner, in V")
    arguments = parser.parse_args()

    inside = slice_drops(arguments.slice_run)
    outside = top_drops(arguments.top_run, arguments.supply)

    print(f"{'rail':<5} {'slice %':>8} {'top %':>8} {'at slice':<9} {'sum %':>8} {'x1.25 %':>8}")
    failures = 0
    for rail in RAILS:
        worst = max(outside[rail], key=outside[rail].get)
        total = inside[rail] + outside[rail][worst]
        print(f"{rail:<5} {inside[rail]:8.3f} {outside[rail][worst]:8.3f} {worst:<9} {total:8.3f} {SCALE * total:8.3f}")
        if total > PEAK_LIMIT_PCT:
            print(f"FAIL {rail}: {total:.3f}% at peak power, over {PEAK_LIMIT_PCT}%")
            failures += 1
        if SCALE * total > SCALED_LIMIT_PCT:
            print(f"FAIL {rail}: {SCALE * total:.3f}% at {SCALE} times peak power, over {SCALED_LIMIT_PCT}%")
            failures += 1
    if failures:
        sys.exit(1)
    print("ir_levels: both levels' drops together are within the specification's limit on every rail")


if __name__ == "__main__":
    main()

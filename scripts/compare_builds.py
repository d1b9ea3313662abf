#!/usr/bin/env python3
"""Compare the results of two builds of a level, file by file.

usage: compare_builds.py RESULTS_A RESULTS_B FILE [FILE ...]

Databases, netlists, LEF, Liberty and SDC must be equal byte for byte. A GDS
is compared record by record with the dates of its BGNLIB and BGNSTR records
left out, and a SPEF line by line without its *DATE line, since both carry the
time at which they were written. A file missing on either side is a
difference. Prints one line per file and exits 1 if any differs.
"""
import struct
import sys
from pathlib import Path

DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_records(path):
    data = path.read_bytes()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {index}")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4:
            # zero padding after ENDLIB
            if kind == 0 and not data[index:].strip(b"\0"):
                return
            raise ValueError(f"{path}: record of length {length} at byte {index}")
        body = data[index + 4:index + length]
        if kind in DATED_RECORDS:
            body = b"\0" * len(body)
        yield kind, body
        index += length


def same_gds(a, b):
    count = 0
    records_b = gds_records(b)
    for record_a in gds_records(a):
        count += 1
        record_b = next(records_b, None)
        if record_a != record_b:
            return False, f"record {count} differs"
    if next(records_b, None) is not None:
        return False, f"{b} has more than {count} records"
    return True, f"{count} records equal apart from dates"


def same_spef(a, b):
    def lines(path):
        with path.open() as handle:
            return [line for line in handle if not line.startswith("*DATE")]
    equal = lines(a) == lines(b)
    return equal, "equal apart from *DATE" if equal else "lines differ"


def same_bytes(a, b):
    equal = a.read_bytes() == b.read_bytes()
    return equal, "equal" if equal else "bytes differ"


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    root_a, root_b = Path(argv[1]), Path(argv[2])
    failures = 0
    for name in argv[3:]:
        a, b = root_a / name, root_b / name
        if not a.is_file() or not b.is_file():
            print(f"DIFF {name}: missing in {root_a if not a.is_file() else root_b}")
            failures += 1
            continue
        if name.endswith(".gds"):
            equal, text = same_gds(a, b)
        elif name.endswith(".spef"):
            equal, text = same_spef(a, b)
        else:
            equal, text = same_bytes(a, b)
        print(f"{'SAME' if equal else 'DIFF'} {name}: {text}")
        failures += not equal
    print(f"compare_builds: {len(argv) - 3 - failures} of {len(argv) - 3} files equal")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

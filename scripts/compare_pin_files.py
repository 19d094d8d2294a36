#!/usr/bin/env python3
"""Compare two pin files of scripts/write_pin_file.tcl, ignoring comments.

Usage: compare_pin_files.py REFERENCE CANDIDATE

Prints PASS or FAIL and exits 1 on a missing file, an unparsed line, a
different unit or pin count, or any pin whose layer or box differs.
"""
import sys


def read_pins(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL fixed_pins: cannot read {path}: {error.strerror}")
    header = None
    pins = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "ifs_pin_units" and len(words) == 3 and header is None:
            header = (words[1], words[2])
        elif words[0] == "ifs_fixed_pin" and len(words) == 7 and words[1].startswith("{") and words[1].endswith("}"):
            name = words[1][1:-1]
            if name in pins:
                raise SystemExit(f"FAIL fixed_pins: {path} line {number} names {name} again")
            pins[name] = tuple(words[2:])
        else:
            raise SystemExit(f"FAIL fixed_pins: unparsed line {number} in {path}: {line}")
    if header is None:
        raise SystemExit(f"FAIL fixed_pins: {path} has no ifs_pin_units line")
    if int(header[1]) != len(pins):
        raise SystemExit(f"FAIL fixed_pins: {path} lists {len(pins)} pins and announces {header[1]}")
    return header, pins


def main(argv):
    if len(argv) != 3:
        print("usage: compare_pin_files.py REFERENCE CANDIDATE")
        return 2
    ref_header, ref_pins = read_pins(argv[1])
    new_header, new_pins = read_pins(argv[2])
    if ref_header[0] != new_header[0]:
        print(f"FAIL fixed_pins: {ref_header[0]} units a micron against {new_header[0]}")
        return 1
    names = sorted(set(ref_pins) | set(new_pins))
    differ = [name for name in names if ref_pins.get(name) != new_pins.get(name)]
    if differ:
        first = differ[0]
        print(f"FAIL fixed_pins: {len(differ)} pins differ between {argv[1]} and {argv[2]}, "
              f"the first {first}: {ref_pins.get(first)} against {new_pins.get(first)}")
        return 1
    print(f"PASS fixed_pins: {len(ref_pins)} pins on the same layer and box in {argv[1]} and {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

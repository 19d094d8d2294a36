#!/usr/bin/env python3
"""Compare the SIZE, the PIN sections and the pin names of two LEF abstracts.

Usage: compare_lef_pins.py REFERENCE.lef CANDIDATE.lef

Each PIN ... END <name> section is compared line for line, after trailing
blanks are stripped. OBS and everything outside the MACRO's SIZE and PIN
sections are not compared, since the obstructions follow the routing.
Prints PASS or FAIL lines and exits 1 on any difference, on a file without
a MACRO or without a PIN, and on a PIN section that does not end.
"""
import sys


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        return None, None, f"cannot read {path}: {error.strerror}"
    size = None
    pins = {}
    current = None
    body = []
    macros = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] == "MACRO":
                macros += 1
            elif words[0] == "SIZE" and macros:
                size = " ".join(words)
            elif words[0] == "PIN" and len(words) == 2:
                current = words[1]
                body = []
            continue
        if words == ["END", current]:
            if current in pins:
                return None, None, f"{path}: pin {current} appears twice"
            pins[current] = body
            current = None
        else:
            body.append(line.strip())
    if current is not None:
        return None, None, f"{path}: PIN {current} has no END"
    if macros != 1:
        return None, None, f"{path}: {macros} MACRO sections, 1 expected"
    if size is None or not pins:
        return None, None, f"{path}: no SIZE or no PIN section"
    return size, pins, None


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    reference, candidate = argv[1], argv[2]
    ref_size, ref_pins, error = read_abstract(reference)
    if error:
        print(f"FAIL lef_pins: {error}")
        return 1
    new_size, new_pins, error = read_abstract(candidate)
    if error:
        print(f"FAIL lef_pins: {error}")
        return 1
    failures = []
    if ref_size != new_size:
        failures.append(f"SIZE differs: '{ref_size}' against '{new_size}'")
    missing = sorted(set(ref_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(ref_pins))
    if missing:
        failures.append(f"pins missing: {len(missing)}, the first is {missing[0]}")
    if added:
        failures.append(f"pins added: {len(added)}, the first is {added[0]}")
    changed = sorted(name for name in set(ref_pins) & set(new_pins) if ref_pins[name] != new_pins[name])
    if changed:
        failures.append(f"pins whose section differs: {len(changed)}, the first is {changed[0]}")
    if failures:
        for failure in failures:
            print(f"FAIL lef_pins: {failure}")
        return 1
    shapes = sum(1 for body in ref_pins.values() for line in body if line.split()[0] in ("RECT", "POLYGON"))
    print(f"PASS lef_pins: {len(ref_pins)} pins with {shapes} shapes and the SIZE ({ref_size.rstrip(' ;')}) "
          f"equal in {reference} and {candidate}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

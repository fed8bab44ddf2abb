#!/usr/bin/env python3
"""Compare a LEF abstract with a reference abstract of another cell name, pin by pin."""
import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        sys.exit(f"ABSTRACT FAIL: {path} holds {len(macros)} macros, expected one")
    name = macros[0]

    header = []
    pins = {}
    obstruction = []
    section = header
    for line in lines:
        if line.startswith("#"):
            continue
        pin = re.match(r"^  PIN (\S+)$", line)
        if pin:
            section = pins.setdefault(pin.group(1), [])
        elif line.strip() == "OBS":
            section = obstruction
        section.append(line)
        if re.match(r"^  END \S+$", line) and section is not header and section is not obstruction:
            section = header
    return name, header, pins, obstruction


def renamed(lines, old, new):
    pattern = re.compile(r"^(MACRO|  FOREIGN|END) " + re.escape(old) + r"\b")
    return [pattern.sub(lambda match: f"{match.group(1)} {new}", line) for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the released abstract")
    parser.add_argument("abstract", help="the abstract to judge")
    args = parser.parse_args()

    ref_name, ref_header, ref_pins, ref_obstruction = read_abstract(args.reference)
    name, header, pins, obstruction = read_abstract(args.abstract)
    ref_header = renamed(ref_header, ref_name, name)
    ref_obstruction = renamed(ref_obstruction, ref_name, name)

    faults = []
    if header != ref_header:
        for ref_line, line in zip(ref_header, header):
            if ref_line != line:
                faults.append(f"header: '{line.strip()}' where {ref_name} has '{ref_line.strip()}'")
                break
        else:
            faults.append(f"header: {len(header)} lines against {len(ref_header)}")
    if list(pins) != list(ref_pins):
        missing = sorted(set(ref_pins) - set(pins))
        extra = sorted(set(pins) - set(ref_pins))
        if missing or extra:
            faults.append(f"pins: missing {missing[:8]}, extra {extra[:8]}")
        else:
            faults.append("pins: the same names in another order")
    for pin, text in ref_pins.items():
        if pin in pins and pins[pin] != text:
            changed = [line.strip() for line in pins[pin] if line not in text]
            faults.append(f"pin {pin}: {'; '.join(changed[:3]) or 'lines removed'}")
    if obstruction != ref_obstruction:
        faults.append("obstructions differ")

    for fault in faults:
        print(f"ABSTRACT FAIL: {fault}")
    if faults:
        print(f"ABSTRACT FAIL: {args.abstract} differs from {args.reference} with {ref_name} read as {name} ({len(faults)} items)")
        sys.exit(1)
    print(f"ABSTRACT PASS: {name} equals {ref_name} with the name mapped: outline, {len(pins)} pins in order "
          f"(names, layers, shapes), obstructions")


if __name__ == "__main__":
    main()

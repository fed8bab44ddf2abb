#!/usr/bin/env python3
"""Move one instance of a DEF by a given distance."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instance")
    parser.add_argument("dx_um", type=float)
    parser.add_argument("dy_um", type=float)
    parser.add_argument("--def_file", default="build/pnr/3_place.def")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = re.compile(r"^(\s*- " + re.escape(args.instance) + r" \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"move_macro: {args.instance} not placed in {args.def_file}")
    x = int(match.group(2)) + round(args.dx_um * units)
    y = int(match.group(3)) + round(args.dy_um * units)
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]
    with open(args.def_file, "w") as handle:
        handle.write(text)
    print(f"{args.def_file}: {args.instance} moved to ({x / units:.3f}, {y / units:.3f})")


if __name__ == "__main__":
    main()

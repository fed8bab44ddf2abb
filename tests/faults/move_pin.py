#!/usr/bin/env python3
"""Move every shape of one pin of a LEF abstract by a given distance."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("pin")
    parser.add_argument("dx_um", type=float)
    parser.add_argument("dy_um", type=float)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if line.rstrip() == f"  PIN {args.pin}":
            inside = True
        elif line.rstrip() == f"  END {args.pin}":
            inside = False
        elif inside:
            rect = re.match(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\s*)$", line)
            if rect:
                x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
                corners = (x0 + args.dx_um, y0 + args.dy_um, x1 + args.dx_um, y1 + args.dy_um)
                lines[index] = rect.group(1) + " ".join(f"{value:g}" for value in corners) + rect.group(6)
                moved += 1
    if moved == 0:
        sys.exit(f"move_pin: no shape of pin {args.pin} in {args.lef}")
    with open(args.lef, "w") as handle:
        handle.writelines(lines)
    print(f"{args.lef}: {moved} shapes of {args.pin} moved by ({args.dx_um}, {args.dy_um}) um")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Move the first shape of one pin of a LEF abstract by a distance, as a pin that a change has moved."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("pin")
    parser.add_argument("dx_um", type=float)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            lines[index] = re.sub(r"RECT .*;", f"RECT {x0 + args.dx_um:.3f} {y0:.3f} {x1 + args.dx_um:.3f} {y1:.3f} ;", line)
            open(args.lef, "w").write("\n".join(lines))
            print(f"shift_lef_pin: {args.pin} moved by {args.dx_um} um in {args.lef}")
            return 0
    sys.exit(f"shift_lef_pin: no shape of pin {args.pin} in {args.lef}")


if __name__ == "__main__":
    sys.exit(main())

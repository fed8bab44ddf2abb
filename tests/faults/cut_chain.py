#!/usr/bin/env python3
"""Tie the scan input of one flop of the final netlist low, which cuts its chain at that link."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instance", help="flop name as the netlist writes it, without the escape")
    parser.add_argument("--netlist", default="build/pnr/6_final.v")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    start = text.find(f" \\{args.instance} ")
    if start < 0:
        sys.exit(f"cut_chain: {args.instance} not in {args.netlist}")
    end = text.index(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"cut_chain: {args.instance} has {count} scan inputs")
    with open(args.netlist, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"{args.netlist}: scan input of {args.instance} tied low")


if __name__ == "__main__":
    main()

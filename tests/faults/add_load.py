#!/usr/bin/env python3
"""Add a ground capacitance to one net of the final layout's parasitics, which serve both corners."""
import argparse
import re
import sys

PARASITICS = "build/pnr/6_final.spef"


def add_load(path, net, load_pf):
    with open(path) as handle:
        lines = handle.readlines()

    # NAME MAP
    index = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[1] == net and re.fullmatch(r"\*\d+", words[0]):
            index = words[0]
            break
        if line.startswith("*D_NET"):
            break
    name = index or net

    # NET
    start = next((i for i, line in enumerate(lines) if line.split()[:2] == ["*D_NET", name]), None)
    if start is None:
        sys.exit(f"add_load: net {net} not in {path}")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("*END"))
    # The load joins the ground capacitance of the net's last listed wire node
    node = None
    for i in range(start, end):
        words = lines[i].split()
        if len(words) == 3 and words[1].startswith(name + ":") and re.fullmatch(r"\d+", words[0]):
            node = i
    if node is None:
        sys.exit(f"add_load: net {net} has no wire node in {path}")
    number, point, cap = lines[node].split()
    lines[node] = f"{number} {point} {float(cap) + load_pf:g}\n"
    total = lines[start].split()
    lines[start] = f"*D_NET {name} {float(total[2]) + load_pf:g}\n"

    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"{path}: {net} ({name}) node {point} {cap} + {load_pf} pF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("net")
    parser.add_argument("load_pf", type=float)
    parser.add_argument("--spef", default=PARASITICS)
    args = parser.parse_args()
    add_load(args.spef, args.net, args.load_pf)


if __name__ == "__main__":
    main()

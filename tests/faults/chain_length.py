#!/usr/bin/env python3
"""Change the listed length of one clock domain's scan chain, leaving the netlist as it is."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("domain")
    parser.add_argument("change", type=int)
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt")
    args = parser.parse_args()

    with open(args.chains) as handle:
        lines = handle.readlines()
    changed = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("#") or len(fields) < 6 or fields[1] != args.domain:
            continue
        fields[2] = str(int(fields[2]) + args.change)
        lines[index] = " ".join(fields) + "\n"
        changed += 1
    if changed != 1:
        sys.exit(f"chain_length: {changed} chains of {args.domain} in {args.chains}, one expected")
    with open(args.chains, "w") as handle:
        handle.writelines(lines)
    print(f"{args.chains}: {args.domain} chain length changed by {args.change}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Remove the line that names one item from a list file."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list_file")
    parser.add_argument("name")
    args = parser.parse_args()

    with open(args.list_file) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.split()[:1] != [args.name]]
    if len(kept) != len(lines) - 1:
        sys.exit(f"drop_line: {args.name} is not listed once in {args.list_file}")
    with open(args.list_file, "w") as handle:
        handle.writelines(kept)
    print(f"{args.list_file}: {args.name} removed")


if __name__ == "__main__":
    main()

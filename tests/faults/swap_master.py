#!/usr/bin/env python3
"""Give one instance of a DEF another master, in a copy of the DEF."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instance")
    parser.add_argument("master")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    args = parser.parse_args()

    with open(args.def_in) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*- " + re.escape(args.instance) + r" )(\S+)( \+)", re.M)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"swap_master: {args.instance} not in {args.def_in}")
    text = text[:match.start()] + f"{match.group(1)}{args.master}{match.group(3)}" + text[match.end():]
    with open(args.def_out, "w") as handle:
        handle.write(text)
    print(f"{args.def_out}: {args.instance} now {args.master}, was {match.group(2)}")


if __name__ == "__main__":
    main()

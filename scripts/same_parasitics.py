"""Checks that the flow's parasitics equal the sign-off run's, line for line but the date.

usage: same_parasitics.py FLOW_SPEF SIGNOFF_SPEF [SIGNOFF_SPEF ...]
"""

import sys
from pathlib import Path


def body(path):
    if not path.is_file():
        sys.exit(f"PARASITICS FAIL: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("*SPEF"):
        sys.exit(f"PARASITICS FAIL: {path} is not a SPEF file")
    return [line for line in lines if not line.startswith("*DATE")]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    flow = Path(sys.argv[1])
    reference = body(flow)
    for other in map(Path, sys.argv[2:]):
        lines = body(other)
        if lines != reference:
            first = next((n for n, (a, b) in enumerate(zip(reference, lines)) if a != b), min(len(reference), len(lines)))
            sys.exit(f"PARASITICS FAIL: {flow} and {other} differ from line {first + 1} (date line left out)")
        print(f"{flow} equals {other}: {len(lines)} lines, date line left out")
    print("PARASITICS PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Size every cell of the synthesized netlist up by a number of drive strengths, keeping its function and pins."""
import argparse
import glob
import os
import re
import sys


def read_cells(platform):
    cells = {}
    for path in glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"area": 0.0, "pins": set()}
                elif name and words[0] == "SIZE":
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    cells[name]["pins"].add(words[1])
    return cells


# Drives of one function and threshold, smallest first; a drive with other pins is left out
def ladders(cells):
    groups = {}
    for name in cells:
        match = re.fullmatch(r"(\w+?)x(\d+)(f?)(_ASAP7_75t_\w+)", name)
        if match:
            base, drive, _, suffix = match.groups()
            groups.setdefault((base, suffix), []).append((int(drive), name))
    ladder = {}
    for members in groups.values():
        names = [name for _, name in sorted(members)]
        for name in names:
            same = [other for other in names if cells[other]["pins"] == cells[name]["pins"]]
            ladder[name] = same
    return ladder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", type=int, default=2)
    parser.add_argument("--netlist", default="build/synth/loughrea_brc.v")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    cells = read_cells(args.platform)
    if not cells:
        sys.exit(f"upsize_netlist: no cell LEF under {args.platform}")
    ladder = ladders(cells)
    growth = 0.0
    resized = 0

    def resize(match):
        nonlocal growth, resized
        name = match.group(2)
        steps = ladder.get(name)
        if not steps:
            return match.group(0)
        bigger = steps[min(steps.index(name) + args.steps, len(steps) - 1)]
        if bigger != name:
            growth += cells[bigger]["area"] - cells[name]["area"]
            resized += 1
        return match.group(1) + bigger + match.group(3)

    with open(args.netlist) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*)(\w+_ASAP7_75t_\w+)(\s)", resize, text, flags=re.M)
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"{args.netlist}: {resized} cells sized up, {growth:.1f} um2 more")


if __name__ == "__main__":
    main()

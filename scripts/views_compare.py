#!/usr/bin/env python3
"""Compares the port timing of the block's Liberty model in a wrapper with the block's own timing."""

import argparse
import fnmatch
import pathlib
import sys

CORNERS = ("SS", "FF")
TOLERANCE_PS = 10.0

# name, mode, port patterns, clock
GROUPS = [
    ("low-band ADC inputs", "func", ["adc_a_data*", "adc_a_over*", "adc_a_marker"], "fclk_a"),
    ("upper-band ADC inputs", "func", ["adc_b_data*", "adc_b_over*", "adc_b_marker"], "fclk_b"),
    ("outputs", "func", ["out_data*", "out_valid", "out_marker"], "core_clk"),
    ("timebase sync", "func", ["timebase_sync"], "core_clk"),
    ("ring inputs", "func", ["ring_in_data*", "ring_in_valid", "ring_id*"], "ring_clk"),
    ("ring outputs", "func", ["ring_out_data*", "ring_out_valid"], "ring_clk"),
    ("scan inputs", "shift", ["scan_in*"], "each chain's clock"),
    ("scan outputs", "shift", ["scan_out*"], "each chain's clock"),
]


def read_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}: unparsed line {line!r}")
        slacks[fields[0]] = {side: None if value == "none" else float(value)
                             for side, value in zip(("setup", "hold"), fields[1:])}
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block", help="folder of the block's own port slacks (MODE.CORNER.project.ports)")
    parser.add_argument("model", help="folder of the wrapper's port slacks (MODE.CORNER.ports)")
    parser.add_argument("--table", help="file for the tables")
    args = parser.parse_args()

    lines = []
    failures = []
    for name, mode, patterns, clock in GROUPS:
        lines += [f"{name} ({mode} mode, against {clock})", ""]
        header = ["corner", "ports", "setup block", "setup model", "hold block", "hold model", "largest port difference"]
        rows = []
        for corner in CORNERS:
            block = read_slacks(pathlib.Path(args.block) / f"{mode}.{corner}.project.ports")
            model = read_slacks(pathlib.Path(args.model) / f"{mode}.{corner}.ports")
            ports = sorted(port for port in block if any(fnmatch.fnmatchcase(port, p) for p in patterns))
            if not ports:
                failures.append(f"{name} {corner}: no ports match")
                continue
            largest = 0.0
            for port in ports:
                if port not in model:
                    failures.append(f"{name} {corner}: {port} is missing from the wrapper")
                    continue
                for side in ("setup", "hold"):
                    ours = block[port][side]
                    theirs = model[port][side]
                    if ours is not None and theirs is None:
                        failures.append(f"{name} {corner}: {port} has no {side} arc in the model")
                    elif ours is None and theirs is not None:
                        failures.append(f"{name} {corner}: {port} has a {side} arc in the model only")
                    elif ours is not None:
                        largest = max(largest, abs(ours - theirs))
                        if abs(ours - theirs) > TOLERANCE_PS:
                            failures.append(f"{name} {corner}: {port} {side} {ours:.1f} in the block, {theirs:.1f} in the model")
            row = [corner, str(len(ports))]
            for side in ("setup", "hold"):
                row += [show(worst(block[port][side] for port in ports)),
                        show(worst(model[port][side] for port in ports if port in model))]
            row.append(f"{largest:.2f}")
            rows.append(row)
        widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
        lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("VIEWS TIMING " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.table:
        pathlib.Path(args.table).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

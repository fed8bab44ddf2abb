#!/usr/bin/env python3
"""Compares the worst slacks of the hand-off constraints with the project's, group by group."""

import argparse
import pathlib
import re
import sys

TOLERANCE_PS = 0.01
MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def read_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}: unparsed line {line!r}")
        slacks[fields[0]] = {"setup": fields[1], "hold": fields[2]}
    if not slacks:
        raise ValueError(f"{path}: no path groups")
    return slacks


def constraint_messages(log_path):
    """Warnings and errors printed while the constraints were read, and whether the section was seen."""
    inside = False
    seen = False
    messages = []
    for line in pathlib.Path(log_path).read_text().splitlines():
        if line.startswith("CONSTRAINTS BEGIN"):
            inside = True
            seen = True
        elif line.startswith("CONSTRAINTS END"):
            inside = False
        elif inside and re.search(r"warning|error", line, re.IGNORECASE):
            messages.append(line.strip())
    if not seen or inside:
        messages.append(f"{log_path}: the constraints section is missing or unfinished")
    return messages


def differ(before, after):
    if before == "none" or after == "none":
        return before != after
    return abs(float(before) - float(after)) > TOLERANCE_PS


def show(value):
    return value if value == "none" else f"{float(value):.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder of the slack files")
    parser.add_argument("logs", help="folder of the read-back logs")
    parser.add_argument("--table", help="file for the table")
    args = parser.parse_args()

    rows = []
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            stem = pathlib.Path(args.work) / f"{mode}.{corner}"
            project = read_slacks(f"{stem}.project.groups")
            handoff = read_slacks(f"{stem}.handoff.groups")
            for message in constraint_messages(pathlib.Path(args.logs) / f"handoff_check_{mode}_{corner}.log"):
                failures.append(f"{mode} {corner}: {message}")
            for group in sorted(set(project) | set(handoff)):
                if group not in project or group not in handoff:
                    failures.append(f"{mode} {corner} {group}: path group in one set of constraints only")
                    continue
                row = [mode, corner, group]
                for side in ("setup", "hold"):
                    before = project[group][side]
                    after = handoff[group][side]
                    row += [show(before), show(after)]
                    if differ(before, after):
                        failures.append(f"{mode} {corner} {group} {side}: {before} against {after}")
                rows.append(row)

    # Every port's own worst slacks must agree too.
    port_lines = []
    for mode in MODES:
        for corner in CORNERS:
            stem = pathlib.Path(args.work) / f"{mode}.{corner}"
            project = read_slacks(f"{stem}.project.ports")
            handoff = read_slacks(f"{stem}.handoff.ports")
            compared = 0
            largest = 0.0
            for port in sorted(set(project) | set(handoff)):
                for side in ("setup", "hold"):
                    before = project.get(port, {}).get(side)
                    after = handoff.get(port, {}).get(side)
                    if before is None or after is None or differ(before, after):
                        failures.append(f"{mode} {corner} port {port} {side}: {before} against {after}")
                    elif before != "none":
                        compared += 1
                        largest = max(largest, abs(float(before) - float(after)))
            port_lines.append(f"{mode} {corner}: {len(project)} ports, {compared} port slacks compared, "
                              f"largest difference {largest:.4f} ps")

    header = ["mode", "corner", "path group", "setup project", "setup hand-off", "hold project", "hold hand-off"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += [""] + port_lines
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("HANDOFF SDC " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.table:
        pathlib.Path(args.table).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

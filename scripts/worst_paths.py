"""Summarizes the worst paths of scripts/worst_paths.tcl by kind.

usage: worst_paths.py FOLDER [--new-logic]

FOLDER holds one folder per corner and mode (slow_func, fast_func, slow_shift,
fast_shift), each with GROUP_max.json and GROUP_min.json. Setup is read at the
slow corner and hold at the fast one. Every path is classed by kind, and the
five worst of each kind are printed with their depth, wire delay and clocks.
With --new-logic the paths through an ECO's new cells form a kind of their own.
"""

import json
import sys
from pathlib import Path

GROUPS = ("register", "scan", "macro_read", "macro_write", "input_port", "output_port", "loop", "all")
KINDS = ("all", "scan shift path", "core register", "forwarded-clock register", "ring register", "crossing max delay",
         "macro read", "macro write", "ADC input port", "other input port", "scan input port", "output port",
         "accumulator loop", "through new logic")


def kind_of(group, check):
    if group == "new_logic":
        return "through new logic"
    if group == "scan":
        return "scan shift path"
    if group == "loop":
        return "accumulator loop"
    if group == "macro_read":
        return "macro read"
    if group == "macro_write":
        return "macro write"
    if group == "input_port":
        start = check["startpoint"]
        if start.startswith("adc_"):
            return "ADC input port"
        return "scan input port" if start.startswith(("scan_", "test_mode")) else "other input port"
    if group == "output_port":
        return "output port"
    if group == "all":
        return "all"
    if check["endpoint"].endswith("/SI"):
        return "scan shift path"
    if ".u_macro/" in check["endpoint"]:
        return "macro write"
    if ".u_macro/" in check["startpoint"]:
        return "macro read"
    if check["path_group"] == "path delay" or check.get("source_clock") != check.get("target_clock", check.get("source_clock")):
        return "crossing max delay"
    return {"core_clk": "core register", "ring_clk": "ring register"}.get(check.get("source_clock"), "forwarded-clock register")


def summary(check):
    """Depth, cell and wire delay, clock arrivals and macros of one path, times in ps."""
    points = check["source_path"]
    cells = 0
    wire = 0.0
    macros = set()
    for previous, point in zip(points, points[1:]):
        step = (point["arrival"] - previous["arrival"]) * 1e12
        if point["instance"] == previous["instance"]:
            cells += 1
        else:
            wire += step
        if point["cell"].startswith("fakeregfile"):
            macros.add(point["cell"])
    launch = check["source_clock_path"][-1]["arrival"] * 1e12 if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else None
    if points and points[0]["cell"].startswith("fakeregfile"):
        macros.add(points[0]["cell"])
    return {
        "slack": check["slack"] * 1e12,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "clocks": f"{check.get('source_clock', '-')}>{check.get('target_clock', '-')}",
        "depth": cells,
        "wire": wire,
        "data": (check["data_arrival_time"] * 1e12) - launch,
        "launch": launch,
        "capture": capture,
        "skew": None if capture is None else capture - launch,
        "macros": ",".join(sorted(macros)) or "-",
    }


def load(folder, side, groups):
    by_kind = {kind: {} for kind in KINDS}
    for group in groups:
        path = folder / f"{group}_{side}.json"
        if not path.exists():
            sys.exit(f"worst paths: {path} is missing")
        checks = json.loads(path.read_text()).get("checks")
        if checks is None:
            sys.exit(f"worst paths: {path} has no checks")
        for check in checks:
            kind = kind_of(group, check)
            if kind == "crossing max delay" and side == "min":
                continue
            row = summary(check)
            known = by_kind[kind].get(row["end"])
            if known is None or row["slack"] < known["slack"]:
                by_kind[kind][row["end"]] = row
    return {kind: sorted(rows.values(), key=lambda row: row["slack"])[:5] for kind, rows in by_kind.items()}


def short(name, width=46):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    root = Path(sys.argv[1])
    groups = GROUPS + (("new_logic",) if "--new-logic" in sys.argv[2:] else ())
    for corner, mode, side, title in (("slow", "func", "max", "setup, SS, func"), ("fast", "func", "min", "hold, FF, func"),
                                      ("slow", "shift", "max", "setup, SS, shift"), ("fast", "shift", "min", "hold, FF, shift")):
        folder = root / f"{corner}_{mode}"
        if not folder.is_dir():
            sys.exit(f"worst paths: {folder} is missing")
        kinds = load(folder, side, groups)
        print(f"== {title}")
        for kind in KINDS:
            rows = kinds[kind]
            if mode == "shift" and kind != "all" or kind == "through new logic" and "new_logic" not in groups:
                continue
            print(f"-- {kind}: {len(rows)} shown")
            for row in rows:
                skew = "-" if row["skew"] is None else f"{row['skew']:.1f}"
                print(f"{row['slack']:8.1f}  {short(row['start'])} -> {short(row['end'])}  {row['clocks']}  "
                      f"depth {row['depth']}  data {row['data']:.1f}  wire {row['wire']:.1f}  "
                      f"launch {row['launch']:.1f}  skew {skew}  macros {row['macros']}")
        print()


if __name__ == "__main__":
    main()

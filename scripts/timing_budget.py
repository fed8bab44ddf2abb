"""Failing endpoints by unit and kind, from the endpoint census of worst_paths.tcl.

usage: timing_budget.py [--below PS] FOLDER [FOLDER ...]

Each FOLDER holds endpoints_max.json and endpoints_min.json of one corner and
mode (PATHS_ENDPOINTS set to a slack bound). Every endpoint below PS (default 0,
the failing ones) is classed by the unit that
holds it and by kind, and each class is printed with its count, worst slack,
total negative slack, the depth and wire delay of its worst path, and the
clock skew on its worst path and on average: capture minus launch arrival plus
the common path's pessimism removed, so a negative skew takes slack away.
The worst setup path of each kind that the budget names follows, failing or
not, from the folder's group reports (GROUP_max.json).
"""

import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worst_paths import summary as path_summary  # noqa: E402

GATE = re.compile(r"\.u_(read|write)_gate\.u_icg/")
LOOP = re.compile(r"^u_resampler_[ab]\.u_phase\.frac")


def summary(check):
    """A path's summary, with its skew net of the common clock path's pessimism (CRPR)."""
    row = path_summary(check)
    if row["skew"] is not None:
        row["skew"] += check.get("crpr", 0.0) * 1e12
    return row


def unit_of(name):
    """The unit of a pin or port: the top instance, one level further inside a resampler."""
    if "/" not in name and "." not in name:
        return "ports"
    parts = name.split("/")[0].split(".")
    if parts[0].startswith("u_resampler_") and len(parts) > 2:
        inner = re.sub(r"\[\d+\]$", "", parts[1])
        return f"{parts[0]}.{inner}"
    return parts[0]


def kind_of(check):
    start = check["startpoint"]
    end = check["endpoint"]
    source = check.get("source_clock")
    target = check.get("target_clock", source)
    if "/" not in end:
        return "output port"
    if "/" not in start:
        return "input port"
    if GATE.search(end):
        return "memory clock-gate enable"
    if ".u_macro/" in start:
        return "register-file read"
    if ".u_macro/" in end:
        return "register-file write"
    if source != target:
        return f"crossing {source}>{target}"
    if end.endswith("/SI"):
        return "scan input"
    if LOOP.match(end):
        return "accumulator loop"
    return f"{source} register"


# Kinds named by the budget: the group report that holds their worst paths, and which paths belong to them
NAMED = (
    ("crossover sums", "register", lambda row: row["end"].startswith("u_xover_")),
    ("Farrow outputs", "register", lambda row: ".g_farrow[" in row["end"]),
    ("accumulator loop", "loop", lambda row: LOOP.match(row["end"]) is not None),
    ("register-file reads, derated 10%", "macro_read", lambda row: ".u_macro/" in row["start"]),
    ("register-file writes, derated 10%", "macro_write", lambda row: ".u_macro/" in row["end"]),
    ("output ports", "output_port", lambda row: "/" not in row["end"]),
    ("configuration crossing ring_clk>core_clk", "crossing_ring_clk_core_clk",
     lambda row: row["clocks"].startswith("ring_clk>") and row["end"].startswith("u_cfg_cross.")),
    ("memory clock-gate enables", "new_logic", lambda row: GATE.search(row["end"]) is not None),
)


def named_kinds(folder, failing):
    """The worst path of each named kind, from its group report and from the failing endpoints."""
    print(f"{'kind':42} {'slack':>7} {'depth':>5} {'wire':>6} {'skew':>6}  path")
    for title, group, belongs in NAMED:
        reported = [summary(check) for check in load(folder / f"{group}_max.json")]
        if not reported:
            sys.exit(f"timing budget: {folder / group}_max.json has no path")
        rows = [row for row in reported + failing if belongs(row)]
        if not rows:
            # The group report keeps its 40 worst paths a clock, so the kind lies above the last of them.
            bound = max(row["slack"] for row in reported if row["clocks"] == "core_clk>core_clk")
            print(f"{title:42} {'>' + format(bound, '.1f'):>7}  not among the {len(reported)} worst paths of its group")
            continue
        worst = min(rows, key=lambda row: row["slack"])
        skew = f"{worst['skew']:6.1f}" if worst["skew"] is not None else f"{'-':>6}"
        print(f"{title:42} {worst['slack']:7.1f} {worst['depth']:5d} {worst['wire']:6.1f} {skew}  "
              f"{worst['start']} -> {worst['end']}")
    print()


def load(path):
    if not path.exists():
        sys.exit(f"timing budget: {path} is missing")
    text = path.read_text().strip()
    if not text:
        return []
    checks = json.loads(text).get("checks")
    if checks is None:
        sys.exit(f"timing budget: {path} has no checks")
    return checks


def main():
    arguments = sys.argv[1:]
    below = 0.0
    if arguments[:1] == ["--below"]:
        below = float(arguments[1])
        arguments = arguments[2:]
    folders = [Path(name) for name in arguments]
    if not folders:
        sys.exit(__doc__)
    for folder in folders:
        failing_setup = []
        for side, title in (("max", "setup"), ("min", "hold")):
            classes = {}
            ends = {}
            for check in load(folder / f"endpoints_{side}.json"):
                row = summary(check)
                if row["slack"] >= below:
                    continue
                known = ends.get(row["end"])
                if known is None or row["slack"] < known[1]["slack"]:
                    ends[row["end"]] = (check, row)
            for check, row in ends.values():
                unit = unit_of(row["start"] if "/" not in row["end"] else row["end"])
                classes.setdefault((unit, kind_of(check)), []).append(row)
            if side == "max":
                failing_setup = [row for _, row in ends.values()]
            total = sum(row["slack"] for _, row in ends.values())
            label = "failing endpoints" if below == 0 else f"endpoints below {below:g} ps"
            print(f"== {folder.name} {title}: {len(ends)} {label}, sum of slack {total / 1000:.2f} ns")
            if not ends:
                continue
            print(f"{'unit':28} {'kind':30} {'ends':>6} {'worst':>7} {'TNS ns':>7} {'depth':>5} {'wire':>6} "
                  f"{'skew':>6} {'mean skew':>9}")
            ordered = sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1]))
            for (unit, kind), rows in ordered:
                worst = min(rows, key=lambda row: row["slack"])
                skews = [row["skew"] for row in rows if row["skew"] is not None]
                mean = f"{sum(skews) / len(skews):9.1f}" if skews else f"{'-':>9}"
                skew = f"{worst['skew']:6.1f}" if worst["skew"] is not None else f"{'-':>6}"
                print(f"{unit:28} {kind:30} {len(rows):6d} {worst['slack']:7.1f} "
                      f"{sum(row['slack'] for row in rows) / 1000:7.2f} {worst['depth']:5d} {worst['wire']:6.1f} "
                      f"{skew} {mean}")
                print(f"{'':28} worst: {worst['start']} -> {worst['end']}")
            print()
        print(f"== {folder.name} setup, worst path of each named kind")
        named_kinds(folder, failing_setup)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power of a sign-off run split by unit, by kind of cell and by memory clock pin."""
import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "switching_power_mw", "internal_power_mw"]
MACRO_CLOCK_PINS = ["wclk", "rclk"]
ENABLE_OF = {"wclk": "wen_in", "rclk": "ren_in"}


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


def cell_kind(instance, cell):
    if cell.startswith("fakeregfile"):
        return "memory"
    if cell.startswith(("DECAP", "TAPCELL", "FILLER", "TIE")):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gate"
    if instance.startswith(("clkbuf_", "clkload", "clkinv")) or "clkbuf" in instance:
        return "clock buffer"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flip-flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(("BUF", "HB")):
        return "buffer or delay"
    return "other logic"


def unit_of(instance):
    if "." in instance:
        return instance.split(".")[0]
    if instance.startswith(("clkbuf_", "clkload")):
        return "(clock tree)"
    if instance.startswith("hold"):
        return "(hold buffers)"
    if instance.startswith(("input", "output")):
        return "(port buffers)"
    return "(repair, top level)"


def liberty_clock_energy(paths):
    """Energy in pJ of one rising and one falling edge on each macro clock pin."""
    energies = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
        units = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
        if not cell or not units or not volts:
            fail(f"{path}: cell, voltage unit or capacitance unit not found")
        if units.group(1).lower() != "pf":
            fail(f"{path}: capacitance unit {units.group(1)}, expected pf (V x pF = pJ)")
        for pin in MACRO_CLOCK_PINS:
            match = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{.*?rise_power.*?values\s*\(\s*\"([^\"]+)\"\s*\).*?"
                              r"fall_power.*?values\s*\(\s*\"([^\"]+)\"\s*\)", text, re.S)
            if not match:
                fail(f"{path}: no internal power on {pin}")
            rise = max(float(value) for value in match.group(1).split(","))
            fall = max(float(value) for value in match.group(2).split(","))
            energies[(cell.group(1), pin)] = (rise, fall)
    return energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="output folder of a sign-off run (report.json, power/, activity/)")
    args = parser.parse_args()
    folder = Path(args.signoff_dir)

    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"report.json lacks {', '.join(missing)}")

    by_unit = defaultdict(float)
    by_kind = defaultdict(float)
    by_unit_kind = defaultdict(float)
    cells = {}
    rows = 0
    with open(folder / "power" / "instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"instances.tsv header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instances.tsv line {rows + 2} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            total_mw = float(fields[5]) * 1e3
            kind = cell_kind(instance, cell)
            unit = unit_of(instance)
            by_unit[unit] += total_mw
            by_kind[kind] += total_mw
            by_unit_kind[(unit, kind)] += total_mw
            cells[instance] = cell
            rows += 1
    if rows < 1000:
        fail(f"instances.tsv has only {rows} rows")

    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(folder / "activity" / "activity.tcl") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("activity.tcl holds no activity")

    energies = liberty_clock_energy(sorted((folder / "power").glob("macro*.lib")))
    macros = sorted(name for name, cell in cells.items() if cell.startswith("fakeregfile"))
    if len(macros) != 9:
        fail(f"{len(macros)} memories in instances.tsv, expected 9")

    fixed = {}
    for key, value in report.get("settings", {}).get("power", {}).get("macro_mw", {}).items():
        fixed[key] = float(value)

    print("SIGN-OFF FIGURES (mW)")
    for name in FIGURES:
        print(f"  {name:26s} {figures[name]:9.2f}")
    instance_total = sum(by_unit.values())
    print(f"  {'sum of instances.tsv':26s} {instance_total:9.2f}")
    print(f"  {'fixed memory figures':26s} {figures['power_mw'] - instance_total:9.2f}")

    print("\nBY UNIT (mW, instances.tsv)")
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"  {unit:24s} {value:8.3f}")

    print("\nBY KIND OF CELL (mW, instances.tsv)")
    for kind, value in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"  {kind:24s} {value:8.3f}")

    print("\nBY UNIT AND KIND, ABOVE 0.2 mW")
    for (unit, kind), value in sorted(by_unit_kind.items(), key=lambda item: -item[1]):
        if value >= 0.2:
            print(f"  {unit:24s} {kind:18s} {value:8.3f}")

    print("\nMEMORY CLOCK PINS (edges from the workload's activity, energy from the views)")
    print("  'ungated' is the pin's power with the clock ahead of its gate, if it has one, 'enable high' the share")
    print("  of time that the port's enable pin is 1, and 'if gated' the ungated power times that share.")
    print(f"  {'pin':36s} {'gate':>5s} {'MHz':>8s} {'pJ/edge':>8s} {'mW':>7s} {'ungated':>8s} {'enable high':>12s}"
          f" {'if gated':>9s}")
    pin_total = 0.0
    ungated_total = 0.0
    gated_total = 0.0
    for macro in macros:
        cell = cells[macro]
        for pin in MACRO_CLOCK_PINS:
            name = f"{macro}.{pin}"
            if name not in activity:
                fail(f"{macro}/{pin} has no activity")
            rise, fall = energies[(cell, pin)]
            edges = activity[name][0]
            enable = f"{macro}.{ENABLE_OF[pin]}"
            if enable not in activity:
                fail(f"{enable} has no activity")
            enable_high = activity[enable][1]
            wrapper = macro.rsplit(".", 1)[0]
            gate_clock = f"{wrapper}.u_{'write' if pin == 'wclk' else 'read'}_gate.u_icg.CLK"
            gated = gate_clock in activity
            ungated_edges = activity[gate_clock][0] if gated else edges
            power_mw = edges / 2 * (rise + fall) * 1e-12 * 1e3
            ungated_mw = ungated_edges / 2 * (rise + fall) * 1e-12 * 1e3
            pin_total += power_mw
            ungated_total += ungated_mw
            gated_total += ungated_mw * enable_high
            print(f"  {macro + '/' + pin:36s} {'yes' if gated else 'no':>5s} {edges / 2e6:8.1f} {rise:8.3f} {power_mw:7.3f}"
                  f" {ungated_mw:8.3f} {enable_high:12.3f} {ungated_mw * enable_high:9.3f}")
    print(f"  {'all memory clock pins':36s} {'':5s} {'':8s} {'':8s} {pin_total:7.3f} {ungated_total:8.3f} {'':12s}"
          f" {gated_total:9.3f}")
    print("POWER BREAKDOWN DONE")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
ORIENTATIONS = {"N": "R0", "FN": "MY"}
CHAIN_LIMIT = 1000
CLOCKS = ("core_clk", "fclk_a", "fclk_b", "ring_clk")
TOP_SIGNAL_LAYER = 7
CAPTURE_DISTANCE = 5.0
PHYSICAL_ONLY = ("FILLER", "DECAP")
MEMORY_GATES = 12                   # gated register-file clock pins
GATE_DISTANCE = 6.0                 # um from the macro's pin edge

# Edge and half of the die for each interface
PIN_SIDES = [
    ("adc_a_*", "west", "north"),
    ("fclk_a", "west", "north"),
    ("rst_a_n", "west", "north"),
    ("adc_b_*", "west", "south"),
    ("fclk_b", "west", "south"),
    ("rst_b_n", "west", "south"),
    ("out_*", "east", None),
    ("core_clk", "north", None),
    ("rst_core_n", "north", None),
    ("timebase_sync", "north", None),
    ("ring_*", "north", None),
    ("rst_ring_n", "north", None),
    ("scan_*", "north", None),
    ("test_mode", "north", None),
]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+(?:\(\w+\))?)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


def def_sections(path):
    """Split a DEF into its header statements and its sections of statements."""
    with open(path) as handle:
        text = handle.read()
    sections = {}
    header = []
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = [item.split() for item in match.group(2).split(";") if item.strip()]
    body = re.sub(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS)\b.*?^END\s+\1", "", text, flags=re.S | re.M)
    header = [item.split() for item in body.split(";") if item.strip()]
    return header, sections


def point_after(words, keywords):
    for index, word in enumerate(words):
        if word in keywords:
            return index, float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--chains", help="scan chain list, one chain a line: name, clock and length first; lines from # on are skipped")
    parser.add_argument("--final", action="store_true",
                        help="a final layout, whose tree and repair cells count: utilization is held to the ceiling of the settings")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    failures = []
    settings = read_settings(args.settings)
    sizes, blocks = read_lef_sizes(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    header, sections = def_sections(args.def_file)

    units = next(float(words[3]) for words in header if words[:3] == ["UNITS", "DISTANCE", "MICRONS"])
    die = next(words for words in header if words and words[0] == "DIEAREA")
    die_x0, die_y0, die_x1, die_y1 = (float(die[i]) / units for i in (2, 3, 6, 7))

    rows = []
    for words in header:
        if words and words[0] == "ROW":
            x, y = float(words[3]) / units, float(words[4]) / units
            count_x, step_x = int(words[7]), float(words[11]) / units
            rows.append((x, y, x + count_x * step_x, y + 0.27))
    if not rows:
        failures.append("no placement rows")
        rows = [(die_x0, die_y0, die_x1, die_y1)]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # UTILIZATION
    cell_area = 0.0
    macros = []
    cells = {}
    for words in sections.get("COMPONENTS", []):
        name, master = words[1], words[2]
        if master not in sizes:
            failures.append(f"{name}: master {master} has no LEF")
            continue
        placement = point_after(words, ("PLACED", "FIXED", "FIRM", "COVER"))
        if placement is None:
            failures.append(f"{name}: not placed")
            continue
        _, x, y, orientation = placement
        cells[name] = (master, x / units, y / units)
        width, height = sizes[master]
        if master in blocks:
            macros.append((name, master, x / units, y / units, width, height, orientation))
        if not master.startswith(PHYSICAL_ONLY):
            cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, utilization {utilization:.1f}%")
    if args.final:
        ceiling = 100.0 * float(settings.get("utilization_ceiling", "0"))
        if not 0.0 < utilization <= ceiling:
            failures.append(f"utilization {utilization:.1f}% above the {ceiling:.1f}% ceiling of the settings")
    else:
        # The outline was sized at 52% and fixed at RTL freeze. A later netlist in it may run up to the
        # ceiling of the settings: the 1.375 GHz grade's faster mapping starts at 53.4% and places at 54.1%.
        ceiling = 100.0 * float(settings.get("utilization_ceiling", "0"))
        if not UTILIZATION - UTILIZATION_TOLERANCE <= utilization <= ceiling:
            failures.append(f"utilization {utilization:.1f}% outside {UTILIZATION - UTILIZATION_TOLERANCE:.1f} to {ceiling:.1f}%")

    # MACROS AND HALOS
    halo = float(settings.get("macro_halo", "0"))
    if halo <= 0:
        failures.append("no macro halo in the settings")
    for name, master, x, y, width, height, orientation in macros:
        if orientation not in ORIENTATIONS:
            failures.append(f"{name}: orientation {orientation} is not R0 or MY")
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            failures.append(f"{name}: outside the core")
        keep_out = (x - halo + 1e-3, y - halo + 1e-3, x + width + halo - 1e-3, y + height + halo - 1e-3)
        for row in rows:
            if row[0] < keep_out[2] and row[2] > keep_out[0] and row[1] < keep_out[3] and row[3] > keep_out[1]:
                failures.append(f"{name}: a row at y {row[1]:.3f} enters its {halo} um halo")
                break
        print(f"macro {name} {master} at ({x:.3f}, {y:.3f}) {ORIENTATIONS.get(orientation, orientation)}")
    if len(macros) != 9:
        failures.append(f"{len(macros)} macros placed, 9 expected")

    # PINS
    middle_y = (die_y0 + die_y1) / 2
    pins = {}
    for words in sections.get("PINS", []):
        name = words[1]
        placement = point_after(words, ("PLACED", "FIXED", "COVER"))
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        if placement is None:
            failures.append(f"pin {name}: not placed")
            continue
        _, x, y, _ = placement
        x, y = x / units, y / units
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        pins[name] = (min(distances, key=distances.get), x, y, layer)
    for pattern, edge, half in PIN_SIDES:
        matched = [name for name in pins if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            failures.append(f"no pin matches {pattern}")
        for name in matched:
            side, x, y, layer = pins[name]
            if side != edge:
                failures.append(f"pin {name} on the {side} edge, expected {edge}")
            elif half == "north" and y < middle_y or half == "south" and y > middle_y:
                failures.append(f"pin {name} not in the {half} half of the {edge} edge")
            if layer and int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
                failures.append(f"pin {name} on {layer}")
    for band in ("a", "b"):
        group = sorted(pins[name][2] for name in pins if name.startswith(f"adc_{band}_"))
        if group and f"fclk_{band}" in pins:
            centre = (group[0] + group[-1]) / 2
            pitch = (group[-1] - group[0]) / max(len(group) - 1, 1)
            if abs(pins[f"fclk_{band}"][2] - centre) > 2 * pitch:
                failures.append(f"fclk_{band} is not at the centre of its group")

    # CAPTURE COLUMNS
    for band in ("a", "b"):
        pattern = settings.get(f"capture_pattern({band})")
        if not pattern:
            failures.append(f"no capture pattern for band {band} in the settings")
            continue
        pattern = pattern.replace("?", "[./]")
        column = [(name, x) for name, (master, x, y) in cells.items() if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
        if not column:
            failures.append(f"no capture flops match {pattern}")
        for name, x in column:
            if x - core[0] > CAPTURE_DISTANCE:
                failures.append(f"capture flop {name} lies {x - core[0]:.1f} um from the west edge")
                break
        print(f"capture flops {band}: {len(column)}")

    # MEMORY CLOCK GATES
    # Each gated register-file clock pin is driven by its own gate, which stands by the macro's pin edge.
    macro_boxes = {name: (x, y, width, height, orientation) for name, master, x, y, width, height, orientation in macros}
    gated = 0
    for words in sections.get("NETS", []):
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
        clock_pins = [(inst, pin) for inst, pin in connections if inst in macro_boxes and pin in ("wclk", "rclk")]
        gates = [inst for inst, pin in connections if pin == "GCLK" and cells.get(inst, ("",))[0].startswith("ICG")]
        if not clock_pins or not gates:
            continue
        if len(clock_pins) != 1 or len(gates) != 1:
            failures.append(f"net {words[1]}: {len(gates)} gates drive {len(clock_pins)} register-file clock pins")
            continue
        macro, pin = clock_pins[0]
        x, y, width, height, orientation = macro_boxes[macro]
        gate_x, gate_y = cells[gates[0]][1], cells[gates[0]][2]
        edge = x + width if orientation == "FN" else x
        distance = abs(gate_x - edge)
        if distance > GATE_DISTANCE + sizes[cells[gates[0]][0]][0] or not y - GATE_DISTANCE <= gate_y <= y + height + GATE_DISTANCE:
            failures.append(f"clock gate of {macro}/{pin} lies {distance:.1f} um from the macro's pin edge")
        gated += 1
    print(f"memory clock gates: {gated}")
    if gated != MEMORY_GATES:
        failures.append(f"{gated} register-file clock pins behind a gate, {MEMORY_GATES} expected")

    # ROUTING LAYERS
    for key in ("max_signal_layer", "max_clock_layer"):
        layer = settings.get(key, "")
        if not re.fullmatch(r"M\d", layer) or int(layer[1:]) > TOP_SIGNAL_LAYER:
            failures.append(f"{key} is {layer or 'unset'}, signals route on M1 to M7")
    for words in sections.get("NETS", []):
        high = [word for word in words if re.fullmatch(r"M\d+", word) and int(word[1:]) > TOP_SIGNAL_LAYER]
        if high:
            failures.append(f"net {words[1]} routed on {high[0]}")
            break

    # SCAN CHAINS
    if not args.chains or not os.path.exists(args.chains):
        failures.append(f"no scan chain list ({args.chains})")
    else:
        domains = set()
        with open(args.chains) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                name, clock, flops = words[0], words[1], int(words[2])
                domains.add(clock)
                if flops > CHAIN_LIMIT:
                    failures.append(f"chain {name} holds {flops} flops, over {CHAIN_LIMIT}")
                if flops == 0:
                    failures.append(f"chain {name} is empty")
        for clock in CLOCKS:
            if clock not in domains:
                failures.append(f"no scan chain on {clock}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

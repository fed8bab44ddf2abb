#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

# PLAN
COLUMNS = 8
ROWS = 5
MIX = {
    "sdff_0": "SDFHx1_ASAP7_75t_L",
    "sdff_1": "SDFHx1_ASAP7_75t_L",
    "rdff_0": "DFFASRHQNx1_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_L",
    "nand2_1": "NAND2x1_ASAP7_75t_L",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "inv_0": "INVx1_ASAP7_75t_R",
    "inv_1": "INVx1_ASAP7_75t_R",
    "inv_2": "INVx2_ASAP7_75t_L",
    "buf_0": "BUFx2_ASAP7_75t_R",
    "buf_1": "BUFx2_ASAP7_75t_R",
    "buf_2": "BUFx4_ASAP7_75t_R",
    "xor2_0": "XOR2x2_ASAP7_75t_R",
    "xnor2_0": "XNOR2x1_ASAP7_75t_L",
    "ao21_0": "AO21x1_ASAP7_75t_L",
    "ao22_0": "AO22x1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
TIES = {"tielo": ("lo", "L"), "tiehi": ("hi", "H")}
TIED_HIGH = {"SETN"}
FLOPS = {"sdff_0", "sdff_1", "rdff_0"}
MACRO_CLEARANCE = 2.5
GATE_CLEARANCE = 3.0
REACH_FLOP_UM = 25.0
REACH_GATES = 14
REACH_GATE_UM = 25.0
REGISTER = re.compile(r"^(SDFH|DFFASRHQN|DFFHQN|DFFHQ|ASYNC_DFF)")
MEMORY_GATE = re.compile(r"u_(read|write)_gate\.u_icg$")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


def read_lef(paths):
    """Size and signal pins with their direction, by master."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    """Components with master, status, place and orientation; nets as lists of (instance, pin)."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if not text.startswith("- "):
                sys.exit(f"FAIL {path}: cannot read '{text[:80]}'")
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
                elif " UNPLACED" in text:
                    name, master = text.split()[1:3]
                    components[name.replace("\\", "")] = (master, "UNPLACED", None, None, None)
                else:
                    sys.exit(f"FAIL {path}: cannot read '{text[:80]}'")
            else:
                name = text.split()[1].replace("\\", "")
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
                nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if not components or not nets:
        sys.exit(f"FAIL {path}: no COMPONENTS or NETS section")
    return components, nets


def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 8:
                sys.exit(f"FAIL {path}: cannot read '{line.strip()}'")
            island, name, master, x, y, orient = words[:6]
            record[name] = (master, float(x), float(y), DEF_ORIENT.get(orient, orient))
    if not record:
        sys.exit(f"FAIL {path}: no spare cells recorded")
    return record


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--record", required=True, help="spare cells as the placement stage placed them")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs (default: the kit's)")
    parser.add_argument("--used", help="spare cells that a metal-only change has taken, one name a line")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "fakeregfile_*.lef")))
    if not lefs:
        sys.exit("FAIL no LEF found")
    masters = read_lef(lefs)
    components, nets = read_def(args.def_file)
    record = read_record(args.record)
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        if not used:
            sys.exit(f"FAIL {args.used}: no spare cells listed")
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    # NAMES, COUNT AND MIX
    spares = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (int(match.group(1)), int(match.group(2)), match.group(3), component)
        elif name.startswith("spare"):
            fail(f"{name}: not named as an island's spare")
    islands = {}
    for name, (column, row, suffix, component) in spares.items():
        islands.setdefault((column, row), {})[suffix] = (name, component)
    for column in range(COLUMNS):
        for row in range(ROWS):
            cells = islands.get((column, row), {})
            for suffix, master in MIX.items():
                if suffix not in cells:
                    fail(f"island spare_{column}_{row}: no {suffix} ({master})")
                elif cells[suffix][1][0] != master:
                    fail(f"spare_{column}_{row}_{suffix}: {cells[suffix][1][0]} in place of {master}")
            for suffix in cells:
                if suffix not in MIX:
                    fail(f"spare_{column}_{row}_{suffix}: not in the mix")
    for column, row in islands:
        if not (0 <= column < COLUMNS and 0 <= row < ROWS):
            fail(f"island spare_{column}_{row}: outside the {COLUMNS} x {ROWS} grid")

    # PLACES AGAINST THE RECORD
    for name, (master, x, y, orient) in record.items():
        if name not in components:
            fail(f"{name}: recorded, missing from the layout")
            continue
        placed = components[name]
        if placed[0] != master:
            fail(f"{name}: resized or swapped, {master} recorded, {placed[0]} in the layout")
        if placed[2] is None or abs(placed[2] - x) > 1e-3 or abs(placed[3] - y) > 1e-3 or placed[4] != orient:
            fail(f"{name}: moved, recorded at {x:.3f} {y:.3f} {orient}, in the layout at {placed[2]} {placed[3]} {placed[4]}")
        if placed[1] not in ("FIXED", "FIRM"):
            fail(f"{name}: placement status {placed[1]}, not held")
    for name in spares:
        if name not in record:
            fail(f"{name}: in the layout, not recorded")
    for name in sorted(used - set(record)):
        fail(f"{name}: listed as used, not a recorded spare")

    # TIES AND OPEN OUTPUTS
    on_net = {}
    for net, pins in nets.items():
        for pin in pins:
            on_net[pin] = net
    for name, (column, row, suffix, component) in spares.items():
        master = masters.get(component[0])
        if master is None:
            fail(f"{name}: master {component[0]} not in the LEFs")
            continue
        island = f"spare_{column}_{row}"
        if name in used:
            outputs = [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"]
            inputs = [pin for pin, data in master["pins"].items() if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]
            for pin in outputs:
                net = on_net.get((name, pin))
                if net is None or len(nets[net]) < 2:
                    fail(f"{name}/{pin}: listed as used, output open")
            if all(on_net.get((name, pin)) in (f"{island}_lo", f"{island}_hi") for pin in inputs):
                fail(f"{name}: listed as used, every input still tied")
            continue
        for pin, data in master["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = on_net.get((name, pin))
            if suffix in TIES:
                kind, tie_pin = TIES[suffix]
                if pin == tie_pin and net != f"{island}_{kind}":
                    fail(f"{name}/{pin}: drives {net}, not {island}_{kind}")
            elif data["direction"] == "INPUT":
                wanted = f"{island}_hi" if pin in TIED_HIGH else f"{island}_lo"
                if net != wanted:
                    fail(f"{name}/{pin}: on {net}, not tied by {wanted}")
            elif data["direction"] == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    fail(f"{name}/{pin}: output drives {net} ({len(nets[net]) - 1} loads), not open")
    for (column, row) in islands:
        for kind in ("lo", "hi"):
            net = f"spare_{column}_{row}_{kind}"
            for inst, pin in nets.get(net, []):
                if not inst.startswith(f"spare_{column}_{row}_"):
                    fail(f"{net}: reaches {inst}/{pin} outside its island")
            if net not in nets:
                fail(f"{net}: missing")

    # KEEP-OUTS
    def box_of(name):
        master, status, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    keepouts = []
    for name, component in components.items():
        if component[2] is None or component[0] not in masters:
            continue
        if component[0].startswith("fakeregfile"):
            x0, y0, x1, y1 = box_of(name)
            keepouts.append((name, "halo", (x0 - MACRO_CLEARANCE, y0 - MACRO_CLEARANCE, x1 + MACRO_CLEARANCE, y1 + MACRO_CLEARANCE)))
        elif MEMORY_GATE.search(name):
            x0, y0, x1, y1 = box_of(name)
            keepouts.append((name, "clearance", (x0 - GATE_CLEARANCE, y0 - GATE_CLEARANCE, x1 + GATE_CLEARANCE, y1 + GATE_CLEARANCE)))
    if not any(kind == "halo" for _, kind, _ in keepouts) or not any(kind == "clearance" for _, kind, _ in keepouts):
        fail("no register-file macros or memory clock gates found for the keep-outs")
    for name in spares:
        if name not in components or components[name][2] is None:
            continue
        box = box_of(name)
        for other, kind, keepout in keepouts:
            if boxes_overlap(box, keepout):
                fail(f"{name}: inside the {kind} of {other}")

    # REACH
    def centre(name):
        x0, y0, x1, y1 = box_of(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    # Reach counts the spares that are still free. Its rule binds the base layout. A change that has taken
    # spares reports what is left, and the rule is not applied to it.
    spare_flops = [centre(name) for name, value in spares.items() if value[2] in FLOPS and name not in used]
    spare_gates = [centre(name) for name, value in spares.items()
                   if value[2] not in FLOPS and value[2] not in TIES and name not in used]
    registers = [name for name, component in components.items()
                 if REGISTER.match(component[0]) and not SPARE.match(name) and component[2] is not None]
    if not registers or not spare_flops:
        fail("no registers or no spare flops to measure reach")
    worst_flop = {}
    fewest_gates = {}
    for name in registers:
        x, y = centre(name)
        unit = name.split(".")[0]
        flop = min(abs(x - fx) + abs(y - fy) for fx, fy in spare_flops)
        gates = sum(1 for gx, gy in spare_gates if abs(x - gx) + abs(y - gy) <= REACH_GATE_UM)
        if flop > worst_flop.get(unit, (-1, ""))[0]:
            worst_flop[unit] = (flop, name)
        if gates < fewest_gates.get(unit, (math.inf, ""))[0]:
            fewest_gates[unit] = (gates, name)
    print(f"{'unit':<18} {'registers':>9} {'farthest spare flop (um)':>25} {'fewest spare gates within ' + str(int(REACH_GATE_UM)) + ' um':>32}")
    counts = {}
    for name in registers:
        counts[name.split(".")[0]] = counts.get(name.split(".")[0], 0) + 1
    for unit in sorted(worst_flop):
        print(f"{unit:<18} {counts[unit]:>9} {worst_flop[unit][0]:>25.1f} {fewest_gates[unit][0]:>32}")
        if used:
            continue
        if worst_flop[unit][0] > REACH_FLOP_UM:
            fail(f"{worst_flop[unit][1]}: nearest spare flop {worst_flop[unit][0]:.1f} um away, above {REACH_FLOP_UM} um")
        if fewest_gates[unit][0] < REACH_GATES:
            fail(f"{fewest_gates[unit][1]}: {fewest_gates[unit][0]} spare gates within {REACH_GATE_UM} um, below {REACH_GATES}")

    # FIGURES
    area = sum(masters[value[3][0]]["size"][0] * masters[value[3][0]]["size"][1]
               for value in spares.values() if value[3][0] in masters)
    print(f"FIGURE spare_islands {len(islands)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_flops {len(spare_flops)}")
    print(f"FIGURE spare_gates {len(spare_gates)}")
    print(f"FIGURE spare_area_um2 {area:.1f}")
    print(f"FIGURE spare_reach_flop_um {max(value[0] for value in worst_flop.values()):.1f}")
    print(f"FIGURE spare_reach_gates_min {min(value[0] for value in fewest_gates.values())}")
    print(f"FIGURE registers {len(registers)}")
    if used:
        print(f"FIGURE spare_cells_used {len(used)}")
        print(f"NOTE reach of the {len(spares) - len(used)} spares left, reported and not held to its rule")
    if failures:
        print(f"SPARES FAIL: {len(failures)} failures")
        sys.exit(1)
    print(f"SPARES PASS: {len(islands)} islands, {len(spares)} cells")


if __name__ == "__main__":
    main()

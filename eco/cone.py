#!/usr/bin/env python3
"""Fan-in cones of the registers that a patched netlist adds or changes, against a base layout's netlist."""
import argparse
import fnmatch
import glob
import random
import re
import sys

sys.setrecursionlimit(200000)

CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}


# LIBERTY
functions = {}
# Pin directions and the sequential cells, from the run-time Liberty copies
def read_liberty(paths):
    functions.clear()
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path, errors="replace") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and text.endswith("{"):
                    cell = match.group(1)
                    cell_depth = depth
                    directions.setdefault(cell, {})
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and text.endswith("{") and cell is not None:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    sequential.add(cell)
                if cell is not None and re.match(r"clock_gating_integrated_cell\s*:", text):
                    sequential.add(cell)
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]+)\"", text)
                if match and pin is not None:
                    functions[(cell, pin)] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return directions, sequential


# NETLIST
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-F]+|[(),;.\[\]:{}]|\S")


def net_key(token):
    """A name as the layout database spells it: an escaped name keeps its brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    """Instances {name: (cell, {pin: net})}, port directions {bit: dir}, and assigns are refused."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    ports = {}
    statements = text.split(";")
    for statement in statements:
        words = statement.strip()
        if not words or words.startswith("module") or words == "endmodule":
            continue
        if words.startswith("endmodule"):
            words = words[len("endmodule"):].strip()
            if not words:
                continue
        head = words.split()[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", words, re.S)
            names = [net_key(name) for name in re.split(r",\s*", match.group(5).strip())]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head in ("wire", "reg"):
            continue
        if head == "assign":
            # An assign of one net to another is read as a buffer.
            match = re.fullmatch(r"assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*", words + " ")
            if not match:
                sys.exit(f"cone: {path} has an assign that this script does not read: {words[:80]}")
            instances[f"assign {net_key(match.group(1))}"] = ("assign", {"A": net_key(match.group(2)), "Y": net_key(match.group(1))})
            continue
        tokens = TOKEN.findall(words)
        cell = net_key(tokens[0])
        name = net_key(tokens[1])
        pins = {}
        position = 2
        if tokens[position] != "(":
            sys.exit(f"cone: cannot read instance {name} in {path}")
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    sys.exit(f"cone: cannot read pin {pin} of {name}")
                inner = []
                position += 3
                while tokens[position] != ")":
                    inner.append(tokens[position])
                    position += 1
                if inner and inner[0] == "{" and inner[-1] == "}":
                    # A bus pin joined to single bits, most significant first
                    bits = [net_key(token) for token in inner[1:-1] if token != ","]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif len(inner) > 1:
                    joined = "".join(token.strip() for token in inner)
                    sys.exit(f"cone: pin {name}/{pin} is connected to an expression {joined}")
                elif inner:
                    pins[pin] = net_key(inner[0])
            position += 1
        instances[name] = (cell, pins)
    return instances, ports


class Netlist:
    def __init__(self, path, directions, sequential):
        self.instances, self.ports = read_netlist(path)
        self.directions = directions
        self.sequential = sequential
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if not pins:
                continue
            if cell not in directions:
                sys.exit(f"cone: {name} is a {cell}, which no Liberty file describes")
            for pin, net in pins.items():
                direction = directions[cell].get(pin, directions[cell].get(pin.split("[")[0]))
                if direction is None:
                    sys.exit(f"cone: {cell} has no pin {pin} in Liberty")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"cone: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}
        self.signatures = {}

    def direction(self, cell, pin):
        return self.directions[cell].get(pin, self.directions[cell].get(pin.split("[")[0]))

    def is_register(self, name):
        return self.instances[name][0] in self.sequential

    def is_macro(self, name):
        return self.instances[name][0].startswith("fakeregfile")

    def data_pins(self, name):
        cell, pins = self.instances[name]
        return sorted(pin for pin in pins if self.direction(cell, pin) == "input"
                      and pin not in CLOCK_PINS and pin not in SCAN_PINS)

    def sources(self, net):
        """What a net depends on: register and macro outputs, input ports and constants."""
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"\d+'[bh]0+", net):
            found = frozenset([("const", "0")])
        elif re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            found = frozenset([("const", "1")])
        elif net not in self.driver:
            kind = "port" if self.ports.get(net) == "input" else "undriven"
            found = frozenset([(kind, net)])
        else:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.is_register(name) or self.is_macro(name):
                found = frozenset([("pin", name, pin)])
            elif cell.startswith("TIEHI"):
                found = frozenset([("const", "1")])
            elif cell.startswith("TIELO"):
                found = frozenset([("const", "0")])
            else:
                found = frozenset()
                for input_pin in self.data_pins(name):
                    found = found | self.sources(pins[input_pin])
        self.memo[net] = found
        return found

    def signature(self, net):
        """Value of a net under the shared random values of its sources, as a bit-parallel word."""
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            sources = self.sources(current)
            driver = self.driver.get(current)
            if driver is None or self.is_register(driver[0]) or self.is_macro(driver[0]) or len(sources) == 1 and next(iter(sources))[0] == "const":
                if len(sources) != 1:
                    sys.exit(f"cone: net {current} has no single source")
                self.signatures[current] = source_word(next(iter(sources)))
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            inputs = self.data_pins(name)
            missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.signatures[pins[input_pin]] for input_pin in inputs}
            self.signatures[current] = evaluate(cell, pin, values)
            stack.pop()
        return self.signatures[net]

    def cone(self, net, cells, stop=None):
        """Combinational cells behind a net, up to registers, macros and ports."""
        if net not in self.driver:
            return
        name, _ = self.driver[net]
        if name in cells or self.is_register(name) or self.is_macro(name):
            return
        cells.add(name)
        cell, pins = self.instances[name]
        for input_pin in self.data_pins(name):
            if stop is None or not stop(pins[input_pin]):
                self.cone(pins[input_pin], cells, stop)


# RANDOM SIMULATION
# Every source gets the same random word in both netlists, so nets of equal function get equal words. A
# match only saves gates: the patched layout is proved equal to the patched netlist afterwards.
WIDTH = 1024
MASK = (1 << WIDTH) - 1
source_words = {}


def source_word(source):
    if source[0] == "const":
        return MASK if source[1] == "1" else 0
    if source not in source_words:
        source_words[source] = random.getrandbits(WIDTH)
    return source_words[source]


compiled = {}


def evaluate(cell, pin, values):
    if cell == "assign":
        return values["A"]
    key = (cell, pin)
    if key not in compiled:
        if key not in functions:
            sys.exit(f"cone: {cell}/{pin} has no function in Liberty")
        text = functions[key].replace("&", "*").replace("|", "+")
        text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
        text = re.sub(r"\)\s*(?=[v(!])", ")*", text)
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        compiled[key] = compile(text, f"{cell}/{pin}", "eval")
    return eval(compiled[key], {}, {"v": values}) & MASK


def endpoint_sources(netlist, name):
    cell, pins = netlist.instances[name]
    return {pin: netlist.sources(pins[pin]) for pin in netlist.data_pins(name) if pin in pins}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("base", help="netlist of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="patch description for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that only the layout drives (scan)")
    args = parser.parse_args()

    liberty = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    directions, sequential = read_liberty(liberty)
    directions["assign"] = {"A": "input", "Y": "output"}
    patched = Netlist(args.patched, directions, sequential)
    base = Netlist(args.base, directions, sequential)
    report = open(args.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    # REGISTERS
    # Registers keep their names from synthesis to layout. A register of the patched netlist that the base lacks
    # is new. One that both have is changed when the sources of its inputs differ, scan pins aside.
    registers = [name for name in patched.instances if patched.is_register(name)]
    new = [name for name in registers if name not in base.instances]
    gone = [name for name in base.instances if base.is_register(name) and name not in patched.instances
            and not base.instances[name][0].startswith(("ICG",))]
    if gone:
        sys.exit(f"cone: the patch removes registers, which this script does not handle: {gone[:5]}")

    changed = []
    for name in registers:
        if name in new:
            continue
        if endpoint_sources(patched, name).keys() != endpoint_sources(base, name).keys():
            sys.exit(f"cone: {name} has other data pins in the two netlists")
        for pin, found in endpoint_sources(patched, name).items():
            if found != endpoint_sources(base, name)[pin]:
                changed.append((name, pin))
    outputs = [port for port, direction in patched.ports.items() if direction == "output"
               and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted)]
    for port in outputs:
        if patched.sources(port) != base.sources(port):
            sys.exit(f"cone: output {port} changes, which this script does not handle")

    say(f"registers: {len(registers)} in the patched netlist, {len(new)} new, {len(changed)} changed inputs")
    for name in new:
        say(f"new register: {name} {patched.instances[name][0]}")
    for name, pin in changed:
        extra = sorted(patched.sources(patched.instances[name][1][pin]) - base.sources(base.instances[name][1][pin]))
        lost = sorted(base.sources(base.instances[name][1][pin]) - patched.sources(patched.instances[name][1][pin]))
        say(f"changed register: {name}/{pin}, sources added {extra}, removed {lost}")

    # SIGNALS THE BASE ALREADY HAS
    random.seed(1)
    base_index = {}
    for net in sorted(set(base.driver) | set(base.loads)):
        if net in base.ports and base.ports[net] == "output":
            continue
        base_index.setdefault(base.signature(net), []).append(net)

    # A net is taken from the base only where a base net has the same sources and the same word, and the
    # word is neither almost always 0 nor almost always 1: a rare function (a wide decode) could match another
    # rare one by chance, so its gates are copied instead.
    def base_equals(net):
        word = patched.signature(net)
        sources = patched.sources(net)
        if len(sources) > 1 or next(iter(sources))[0] != "pin":
            ones = bin(word).count("1")
            if ones < WIDTH // 32 or ones > WIDTH - WIDTH // 32:
                return []
        return [candidate for candidate in base_index.get(word, []) if base.sources(candidate) == sources]

    def in_base(net):
        return bool(base_equals(net))

    # CONES
    # Each cone stops at registers, macros, ports and at every net whose function the base already has.
    cells = set()
    ends = [(name, pin) for name, pin in changed]
    for name in new:
        ends += [(name, pin) for pin in patched.data_pins(name)]
    for name, pin in ends:
        net = patched.instances[name][1][pin]
        if name in new and in_base(net):
            continue
        patched.cone(net, cells, in_base)
    ordered = sorted(cells)
    whole = set()
    for name, pin in ends:
        patched.cone(patched.instances[name][1][pin], whole)

    # NAMES IN THE PATCH
    # Registers keep their patched names. Gates and nets take a prefix and a number, because synthesis numbers
    # them per module and a patched module's numbers meet other nets in the base.
    cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(ordered)}
    for name in new:
        cell_names[name] = name
    net_names = {}
    boundary = {}

    def reference(net):
        """A new net of the patch, or the base nets that carry the same signal, for the layout to choose from."""
        if net in patched.driver and patched.driver[net][0] in cell_names:
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return ["new", net_names[net]]
        candidates = base_equals(net)
        if not candidates:
            sys.exit(f"cone: boundary net {net} has no equal in the base")
        boundary[net] = candidates
        return ["base"] + candidates[:40]

    def tcl_word(text):
        return "{" + text + "}"

    lines = []
    lines.append(f"# Generated by eco/cone.py from {args.patched} against {args.base}; do not edit")
    lines.append("set patch_cells {}")
    lines.append("set patch_pins {}")
    for name in ordered + new:
        cell, pins = patched.instances[name]
        kind = "register" if name in new else "gate"
        lines.append(f"lappend patch_cells [list {kind} {tcl_word(cell_names[name])} {cell}]")
        for pin in sorted(pins):
            net = pins[pin]
            direction = patched.direction(cell, pin)
            if pin in CLOCK_PINS and name in new:
                if patched.ports.get(net) != "input":
                    sys.exit(f"cone: clock of {name} is {net}, not a clock port")
                target = ["clock", net]
            elif direction == "output":
                loads = [load for load in patched.loads.get(net, []) if load[0] in cell_names or load in ends]
                if not loads:
                    continue
                target = reference(net)
            else:
                target = reference(net)
            lines.append(f"lappend patch_pins [list {tcl_word(cell_names[name])} {pin} [list {' '.join(tcl_word(part) for part in target)}]]")
    lines.append("set patch_changed {}")
    for name, pin in changed:
        target = reference(patched.instances[name][1][pin])
        lines.append(f"lappend patch_changed [list {tcl_word(name)} {pin} [list {' '.join(tcl_word(part) for part in target)}]]")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    say(f"whole cone: {len(whole)} gates and {len(new)} registers behind the new and changed registers, back to registers, macros and ports")
    say(f"cone: {len(ordered)} gates and {len(new)} registers to add, {len(net_names)} new nets, {len(boundary)} signals taken from the base")
    counts = {}
    for name in ordered:
        counts[patched.instances[name][0]] = counts.get(patched.instances[name][0], 0) + 1
    for cell in sorted(counts):
        say(f"cone cell: {cell} {counts[cell]}")
    for net in sorted(boundary):
        say(f"from the base: {net} as {boundary[net][0]} and {len(boundary[net]) - 1} copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())

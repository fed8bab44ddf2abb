#!/usr/bin/env python3
"""Compare the port arcs of two Liberty models of one block, port by port, and list every difference."""
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def blocks(text, start):
    """Yield (head, body) of each group opened at depth one inside text[start:]."""
    depth = 0
    head_start = start
    index = start
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth == 0:
                head = re.split(r"[;\n]", text[head_start:index].strip())[-1].strip()
                body_start = index + 1
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                yield head, text[body_start:index]
                head_start = index + 1
            elif depth < 0:
                return
        index += 1


def numbers(body):
    found = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not found:
        return []
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", found.group(1))]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    pending = [body for head, body in blocks(text, 0) if head.startswith("library")]
    pin_groups = []
    while pending:
        for head, body in blocks(pending.pop(), 0):
            if head.startswith("pin"):
                pin_groups.append((head, body))
            elif head.startswith(("cell", "bus")):
                pending.append(body)
    for head, body in pin_groups:
        name = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', head)
        if not name:
            continue
        port = {"arcs": {}}
        for key in ("direction", "capacitance", "max_transition", "max_capacitance"):
            value = re.search(r"^\s*" + key + r"\s*:\s*([^;]+);", body, re.M)
            if value:
                port[key] = value.group(1).strip()
        seen = {}
        for timing_head, timing_body in blocks(body, 0):
            if not timing_head.startswith("timing"):
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing_body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body)
            key = (related.group(1) if related else "-", kind.group(1) if kind else "combinational")
            seen[key] = seen.get(key, 0) + 1
            tables = {}
            for table_head, table_body in blocks(timing_body, 0):
                table = table_head.split("(")[0].strip()
                if table in TABLES:
                    values = numbers(table_body)
                    if values:
                        tables[table] = (min(values), max(values))
            port["arcs"][key + (seen[key],)] = tables
        ports[name.group(1)] = port
    if not ports:
        sys.exit(f"LIBERTY FAIL: no pin groups read from {path}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, default=0.0, help="differences up to this many ps or fF are not listed")
    args = parser.parse_args()

    reference = read_liberty(args.reference)
    model = read_liberty(args.model)
    differences = 0
    for port in sorted(set(reference) | set(model)):
        if port not in model or port not in reference:
            print(f"{port}: only in {'the reference' if port in reference else 'the model'}")
            differences += 1
            continue
        old, new = reference[port], model[port]
        for key in ("direction", "capacitance", "max_transition", "max_capacitance"):
            if old.get(key) != new.get(key):
                print(f"{port}: {key} {old.get(key)} -> {new.get(key)}")
                differences += 1
        for arc in sorted(set(old["arcs"]) | set(new["arcs"])):
            label = f"{arc[1]} from {arc[0]}" + (f" #{arc[2]}" if arc[2] > 1 else "")
            if arc not in old["arcs"] or arc not in new["arcs"]:
                print(f"{port}: arc {label} only in {'the reference' if arc in old['arcs'] else 'the model'}")
                differences += 1
                continue
            for table in TABLES:
                before = old["arcs"][arc].get(table)
                after = new["arcs"][arc].get(table)
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    print(f"{port}: {label} {table} only in {'the reference' if before else 'the model'}")
                    differences += 1
                    continue
                change = max(abs(after[0] - before[0]), abs(after[1] - before[1]))
                if change > args.tolerance:
                    print(f"{port}: {label} {table} {before[0]:g}..{before[1]:g} -> {after[0]:g}..{after[1]:g} "
                          f"(max {after[1] - before[1]:+.2f})")
                    differences += 1
    print(f"LIBERTY COMPARE: {len(model)} ports of {args.model} against {len(reference)} of {args.reference}, "
          f"{differences} differences above {args.tolerance:g}")


if __name__ == "__main__":
    main()

import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            else:
                lines.append(text)
            if text.endswith(";") and name is not None:
                nets[name] = "\n".join(lines)
                name = None
    if not inside:
        sys.exit(f"{path}: no NETS section")
    return nets


before = read_nets(sys.argv[1])
after = read_nets(sys.argv[2])
added = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
changed = sorted(name for name in after if name in before and after[name] != before[name])
print(f"eco wiring: {len(changed)} nets with other wires, {len(added)} new, {len(removed)} gone, of {len(after)}")
for name in changed:
    print(f"eco wiring changed: {name}")

#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""
import re
import sys


def strip(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_ports: {port} is not a port")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {port}")
    return text


source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text = strip(text, port)
open(target, "w").write(text)

"""Turns output ports of a flat netlist's top module into plain wires, for
eqcheck, whose reference is written without them."""

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port.split("[")[0].lstrip("\\") not in names]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for name in names:
    text = re.sub(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                  r"wire\1" + name + ";", text)
sys.stdout.write(text)

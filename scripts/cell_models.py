#!/usr/bin/env python3
"""Lists the cell models that a netlist needs in simulation."""

import argparse
import glob
import os
import re
import sys

# The platform ships Verilog for RVT only. LVT and SLVT cells have the same
# function, so each gets a thin module that instantiates its RVT twin.
STDCELL = "verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_*_RVT_*.v", "empty.v"]
CELL_NAME = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_models(files):
    ports = {}
    for path in files:
        text = open(path, errors="replace").read()
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            order = [port.strip() for port in (header or "").split(",") if port.strip()]
            kinds = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    kinds[port.strip()] = kind
            ports[name] = [(port, kinds.get(port, "input")) for port in order]
    return ports


def alias_module(name, base, ports):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, kind in ports:
        lines.append(f"  {kind} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {base} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--alias", required=True, help="Verilog file to write for LVT and SLVT cells")
    args = parser.parse_args()

    files = []
    for pattern in MODEL_FILES:
        files += sorted(glob.glob(os.path.join(args.platform, STDCELL, pattern)))
    if not files:
        sys.exit(f"no cell models under {args.platform}/{STDCELL}")
    ports = read_models(files)

    used = set()
    for path in args.netlist:
        used.update(CELL_NAME.findall(open(path).read()))

    aliases = []
    missing = []
    for name in sorted(used):
        if name in ports:
            continue
        base = re.sub(r"_(L|SL)$", "_R", name)
        if base not in ports:
            missing.append(name)
            continue
        aliases.append(alias_module(name, base, ports[base]))
    if missing:
        sys.exit("no model for " + ", ".join(missing))

    with open(args.alias, "w") as out:
        out.write("// LVT and SLVT cells as their RVT models\n")
        out.write("\n\n".join(aliases) + "\n")

    for path in files:
        print(path)
    print(args.alias)


if __name__ == "__main__":
    main()

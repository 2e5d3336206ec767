#!/usr/bin/env python3
"""Holds the delivered netlist to the one that the sign-off timed.

Usage: check_netlist.py NETLIST SIGNOFF_FOLDER DEF
"""

import argparse
import hashlib
import json
import os
import re
import sys

# Taps, fill and decaps have no signal pin, and the sign-off's netlist leaves
# them out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


def stop(text):
    print("NETLIST FAIL: " + text)
    sys.exit(1)


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def connections_of(text):
    """{pin: net or tuple of nets} from the text between an instance's parentheses."""
    found = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            break
        depth = 1
        at = match.end()
        while depth:
            if at >= len(text):
                return None
            character = text[at]
            if character == "\\":
                while at < len(text) and not text[at].isspace():
                    at += 1
                continue
            depth += character == "("
            depth -= character == ")"
            at += 1
        value = text[match.end():at - 1].strip()
        if value.startswith("{"):
            found[match.group(1)] = tuple(name(part) for part in value.strip("{}").split(","))
        else:
            found[match.group(1)] = name(value)
        position = at
    return found


def read_netlist(path):
    if not os.path.exists(path):
        stop("no netlist at %s" % path)
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        stop("%s holds %d modules, expected one" % (path, len(modules)))
    netlist = {"module": modules[0], "ports": set(), "assigns": set(), "instances": {}}
    body = text[text.index(";", text.index("module")) + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            netlist["ports"].add(" ".join([words[0]] + words[1:]))
        elif words[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            netlist["assigns"].add(" ".join(name(w) for w in words[1:]))
        elif words[0] == "endmodule":
            continue
        else:
            found = INSTANCE.match(statement)
            if not found:
                stop("%s: unparsed statement: %s" % (path, statement[:120]))
            master, instance, pins = found.groups()
            if PHYSICAL.match(master):
                continue
            connections = connections_of(pins)
            if connections is None:
                stop("%s: unparsed connections of %s" % (path, instance))
            netlist["instances"][name(instance)] = (master, connections)
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("signoff", help="the sign-off run's output folder")
    parser.add_argument("design", help="the delivered DEF")
    args = parser.parse_args()

    # The sign-off writes its netlist (layout/final.v) from the DEF that
    # report.json lists, which must be the delivered one
    report = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report) or not os.path.exists(args.design):
        stop("no %s or no %s" % (report, args.design))
    inputs = json.load(open(report)).get("inputs", {})
    signed = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
    digest = hashlib.sha256(open(args.design, "rb").read()).hexdigest()
    if len(signed) != 1:
        stop("%s lists %d DEFs as inputs" % (report, len(signed)))
    (signed_path, signed_digest), = signed.items()
    if signed_digest != digest:
        stop("the sign-off read %s (%s...), the delivered DEF is %s..." % (signed_path, signed_digest[:12], digest[:12]))
    print("sign-off input %s equals %s (sha256 %s...)" % (signed_path, args.design, digest[:12]))

    ours = read_netlist(args.netlist)
    theirs = read_netlist(os.path.join(args.signoff, "layout", "final.v"))
    differences = []
    if ours["module"] != theirs["module"]:
        differences.append("module %s, signed off %s" % (ours["module"], theirs["module"]))
    if ours["ports"] != theirs["ports"]:
        differences.append("port declarations differ: %s" % sorted(ours["ports"] ^ theirs["ports"])[:4])
    if ours["assigns"] != theirs["assigns"]:
        differences.append("assignments differ: %s" % sorted(ours["assigns"] ^ theirs["assigns"])[:4])
    only_ours = set(ours["instances"]) - set(theirs["instances"])
    only_theirs = set(theirs["instances"]) - set(ours["instances"])
    if only_ours or only_theirs:
        differences.append("%d instances only delivered (%s), %d only signed off (%s)" % (
            len(only_ours), sorted(only_ours)[:3], len(only_theirs), sorted(only_theirs)[:3]))
    for instance in sorted(set(ours["instances"]) & set(theirs["instances"])):
        master, connections = ours["instances"][instance]
        signed_master, signed_connections = theirs["instances"][instance]
        if master != signed_master:
            differences.append("%s is %s, signed off %s" % (instance, master, signed_master))
        for pin in sorted(set(connections) | set(signed_connections)):
            if connections.get(pin) != signed_connections.get(pin):
                differences.append("%s pin %s: %s, signed off %s" % (
                    instance, pin, connections.get(pin), signed_connections.get(pin)))
    for line in differences[:20]:
        print("FAIL " + line)
    print("%d instances and %d connections compared, taps, fill and decaps left out" % (
        len(ours["instances"]), sum(len(c) for _, c in ours["instances"].values())))
    if differences:
        print("NETLIST FAIL: %d differences" % len(differences))
        sys.exit(1)
    print("NETLIST PASS")


if __name__ == "__main__":
    main()

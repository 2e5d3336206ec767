#!/usr/bin/env python3
"""Holds the delivered SPEF to the delivered DEF, and its net capacitances to the sign-off's.

Usage: check_parasitics.py SPEF DEF SIGNOFF_SPEF
"""

import argparse
import os
import re
import sys

# The sign-off extracts the same DEF again with its own tool and the same
# rules. The layout flow's extraction is fitted to it layer by layer, and
# must agree within 3% in total and at the median net.
NETS_SHARED = 0.99
MEDIAN_RATIO = (0.97, 1.03)
TOTAL_SHARE = 0.03

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def stop(text):
    print("PARASITICS FAIL: " + text)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        stop("no DEF at %s" % path)
    design = None
    nets = {}
    routed = set()
    net = None
    in_nets = False
    wiring = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    nets[net] = set()
                    wiring = False
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                if net is None:
                    continue
                if text.startswith("+") or text.startswith("NEW") or wiring:
                    wiring = True
                    if "ROUTED" in text or text.startswith("NEW"):
                        routed.add(net)
                    continue
                head = text.split("+", 1)[0]
                for instance, pin in CONNECTION.findall(head):
                    nets[net].add(plain(pin) if instance == "PIN" else "%s:%s" % (plain(instance), pin))
                if "+" in text:
                    wiring = True
                    if "ROUTED" in text:
                        routed.add(net)
    if design is None or not nets:
        stop("%s has no design name or no nets" % path)
    return design, nets, routed


def read_spef(path, with_pins):
    """Design name, {net: total capacitance in fF} and, if asked, {net: pins}."""
    if not os.path.exists(path):
        stop("no SPEF at %s" % path)
    design = None
    names = {}
    unit = None
    totals = {}
    pins = {}
    net = None
    section = None
    with open(path) as lines:
        for line in lines:
            first = line[:2]
            if first == "*D":
                if line.startswith("*D_NET"):
                    words = line.split()
                    net = plain(names.get(words[1], words[1]))
                    totals[net] = float(words[2]) * unit
                    pins[net] = set()
                    section = None
                elif line.startswith("*DESIGN "):
                    design = line.split('"')[1]
            elif first == "*C" and line.startswith("*CONN"):
                section = "conn"
            elif first in ("*C", "*R", "*E") and not line.startswith("*CONN"):
                section = None
                if line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif section == "conn" and with_pins and first in ("*I", "*P"):
                reference = line.split()[1]
                if first == "*I":
                    instance, pin = reference.rsplit(":", 1)
                    pins[net].add("%s:%s" % (plain(names.get(instance, instance)), pin))
                else:
                    pins[net].add(plain(names.get(reference, reference)))
            elif first[0] == "*" and first[1].isdigit() and net is None:
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if design is None or unit is None or not totals:
        stop("%s has no design name, unit or nets" % path)
    return design, totals, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("spef")
    parser.add_argument("design", help="the delivered DEF")
    parser.add_argument("signoff_spef", help="the sign-off's extraction of the same DEF")
    args = parser.parse_args()

    def_design, def_nets, routed = read_def(args.design)
    design, totals, pins = read_spef(args.spef, True)
    _, signed_totals, _ = read_spef(args.signoff_spef, False)
    failures = []
    if design != def_design:
        failures.append("SPEF of %s, DEF of %s" % (design, def_design))

    # Nets and their pins against the DEF, both ways
    unknown = set(totals) - set(def_nets)
    missing = {n for n in routed if len(def_nets[n]) > 1} - set(totals)
    if unknown:
        failures.append("%d parasitic nets are not in the DEF: %s" % (len(unknown), sorted(unknown)[:4]))
    if missing:
        failures.append("%d routed nets of the DEF have no parasitics: %s" % (len(missing), sorted(missing)[:4]))
    wrong = [n for n in sorted(set(totals) & set(def_nets)) if pins[n] != def_nets[n]]
    for net in wrong[:5]:
        failures.append("net %s: pins %s in the SPEF, %s in the DEF" % (
            net, sorted(pins[net] - def_nets[net])[:3], sorted(def_nets[net] - pins[net])[:3]))
    if len(wrong) > 5:
        failures.append("%d nets differ in their pins" % len(wrong))

    # Capacitance against the sign-off's extraction
    shared = [n for n in totals if signed_totals.get(n, 0) > 0]
    if len(shared) < NETS_SHARED * len(totals):
        failures.append("only %d of %d nets are in the sign-off's parasitics" % (len(shared), len(totals)))
    ratios = sorted(totals[n] / signed_totals[n] for n in shared) or [0.0]
    median = ratios[len(ratios) // 2]
    ours, theirs = sum(totals[n] for n in shared), sum(signed_totals[n] for n in shared)
    if not MEDIAN_RATIO[0] <= median <= MEDIAN_RATIO[1]:
        failures.append("median net capacitance %.3f times the sign-off's" % median)
    if abs(ours - theirs) > TOTAL_SHARE * theirs:
        failures.append("total capacitance %.0f fF, sign-off %.0f fF" % (ours, theirs))

    print("%d parasitic nets, %d DEF nets (%d routed with two pins or more); pins compared on %d nets" % (
        len(totals), len(def_nets), sum(1 for n in routed if len(def_nets[n]) > 1), len(set(totals) & set(def_nets))))
    print("capacitance against the sign-off on %d nets: ratio %.3f at the median, %.2f to %.2f from 5%% to 95%%; "
          "total %.0f fF against %.0f fF (%+.1f%%)" % (
              len(shared), median, ratios[len(ratios) // 20], ratios[len(ratios) * 19 // 20], ours, theirs,
              100.0 * (ours - theirs) / max(theirs, 1e-9)))
    for line in failures:
        print("FAIL " + line)
    if failures:
        print("PARASITICS FAIL: %d differences" % len(failures))
        sys.exit(1)
    print("PARASITICS PASS")


if __name__ == "__main__":
    main()

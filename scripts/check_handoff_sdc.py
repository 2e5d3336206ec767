#!/usr/bin/env python3
"""Reads a delivered SDC and its source in plain timer sessions and holds them to the same constraints.

Usage: check_handoff_sdc.py SOURCE_SDC DELIVERED_SDC NETLIST SPEF WORK_FOLDER [--timed PORT ...]

--timed PORT: the port must be held by no case analysis, and must start
or end a timed path for setup and for hold in both sessions, with a
finite slack.
"""

import argparse
import os
import re
import subprocess
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
# The budgets count from the register nearest the mean clock latency, which
# each timer picks for itself. The two timers' means differ a little, so
# the pin may differ, and then its latency and the port slacks with it. The
# bound is the timing views' own, 2 ps.
REFERENCE_TOLERANCE = 2.0
SLACK_TOLERANCE = 0.01
REFERENCE = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def stop(label, text):
    print("%s FAIL: %s" % (label, text))
    sys.exit(1)


def standalone(path, source):
    """Lines that name a file or run anything but SDC's own commands."""
    problems = []
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# Written from %s" % source):
        problems.append("the first line does not name %s" % source)
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in COMMANDS:
            problems.append("line %d runs %s" % (number, command))
        for query in re.findall(r"\[\s*([\w:]+)", re.sub(r"\{[^{}]*\}", "{}", text)):
            if query not in QUERIES:
                problems.append("line %d runs %s" % (number, query))
    return problems


def start_session(sdc, netlist, spef, work, name):
    log = open(os.path.join(work, name + ".log"), "w")
    environment = dict(os.environ, SDC=os.path.abspath(sdc), NETLIST=os.path.abspath(netlist),
                       SPEF=os.path.abspath(spef), WRITTEN=os.path.join(work, name + ".sdc"))
    return subprocess.Popen(["sta", "-no_splash", "-exit", "scripts/check_handoff_sdc.tcl"], stdout=log,
                            stderr=subprocess.STDOUT, env=environment), log


def read_session(label, work, name):
    text = open(os.path.join(work, name + ".log")).read()
    if "DONE" not in text or re.search(r"^Error", text, re.M):
        stop(label, "the %s constraints did not read cleanly (see %s)" % (name, os.path.join(work, name + ".log")))
    found = {"clocks": set(), "ports": {}, "unconstrained": set(), "constraints": set(), "references": {}}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["CLOCK"]:
            found["clocks"].add(" ".join(words[1:]))
        elif words[:1] == ["PORT"]:
            found["ports"][words[1]] = words[2:4]
        elif words[:1] == ["UNCONSTRAINED"]:
            found["unconstrained"].add(words[1])
        elif words[:1] == ["REFERENCE"]:
            found["references"][words[1]] = [float(v) for v in words[2:4]]
    for line in open(os.path.join(work, name + ".sdc")):
        line = line.strip()
        if line and not line.startswith("#") and not line.startswith("current_design"):
            found["constraints"].add(REFERENCE.sub("-reference_pin REFERENCE", line))
    if not found["clocks"] or not found["ports"] or not found["constraints"]:
        stop(label, "the %s session reported no clocks, ports or constraints" % name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source")
    parser.add_argument("delivered")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("work")
    parser.add_argument("--timed", action="append", default=[], metavar="PORT")
    args = parser.parse_args()
    label = "SDC %s" % os.path.basename(args.delivered)
    for path in (args.source, args.delivered, args.netlist, args.spef):
        if not os.path.exists(path):
            stop(label, "no %s" % path)
    os.makedirs(args.work, exist_ok=True)

    problems = standalone(args.delivered, args.source)
    for problem in problems[:10]:
        print("FAIL " + problem)
    if problems:
        stop(label, "%d lines are not plain SDC" % len(problems))

    # Each file in a session of its own, because the timer crashes some time
    # after an input delay with a reference pin is replaced
    sessions = [start_session(args.source, args.netlist, args.spef, args.work, "source"),
                start_session(args.delivered, args.netlist, args.spef, args.work, "delivered")]
    for process, log in sessions:
        process.wait(timeout=3600)
        log.close()
    source = read_session(label, args.work, "source")
    delivered = read_session(label, args.work, "delivered")

    failures = []
    shift = 0.0
    if len(source["references"]) != 1 or len(delivered["references"]) != 1:
        failures.append("reference registers %s, from the source %s" % (
            sorted(delivered["references"]), sorted(source["references"])))
    else:
        (ours, our_times), = delivered["references"].items()
        (theirs, their_times), = source["references"].items()
        shift = max(abs(a - b) for a, b in zip(our_times, their_times))
        print("reference register %s, from the source %s, %.2f ps apart" % (ours, theirs, shift))
        if shift > REFERENCE_TOLERANCE:
            failures.append("the reference registers' clocks are %.2f ps apart" % shift)
    if source["clocks"] != delivered["clocks"]:
        failures.append("clocks %s, from the source %s" % (sorted(delivered["clocks"]), sorted(source["clocks"])))
    only_delivered = delivered["constraints"] - source["constraints"]
    only_source = source["constraints"] - delivered["constraints"]
    for line in sorted(only_delivered)[:5]:
        failures.append("only delivered: " + line)
    for line in sorted(only_source)[:5]:
        failures.append("only from the source: " + line)
    if set(source["ports"]) != set(delivered["ports"]):
        failures.append("ports differ: %s" % sorted(set(source["ports"]) ^ set(delivered["ports"])))
    # A port that case analysis holds starts no path in either session, yet
    # the timer gives it a slack or none depending on the order of the
    # commands, so its slack is not compared
    held = set()
    held_by = {"delivered": set(), "source": set()}
    for name, session in (("delivered", delivered), ("source", source)):
        for line in session["constraints"]:
            found = re.match(r"set_case_analysis \S+ \[get_ports \{?([^}\]]+)\}?\]", line)
            if found:
                held_by[name].add(found.group(1).strip())
    held = held_by["delivered"]
    for port in sorted(set(source["ports"]) & set(delivered["ports"]) - held):
        for side, ours, theirs in zip(("setup", "hold"), delivered["ports"][port], source["ports"][port]):
            same = ours == theirs or (ours != "INF" and theirs != "INF"
                                      and abs(float(ours) - float(theirs)) <= shift + SLACK_TOLERANCE)
            if not same:
                failures.append("%s slack at %s: %s, from the source %s" % (side, port, ours, theirs))
    for port in args.timed:
        for name, session in (("delivered", delivered), ("source", source)):
            if port in held_by[name]:
                failures.append("%s is held by case analysis in the %s constraints" % (port, name))
                continue
            slacks = session["ports"].get(port, ["", ""])
            for side, slack in zip(("setup", "hold"), slacks):
                try:
                    finite = abs(float(slack)) < 1e29
                except ValueError:
                    finite = False
                if not finite:
                    failures.append("%s has no timed %s path in the %s constraints (slack %s)" % (
                        port, side, name, slack or "none"))
    extra = delivered["unconstrained"] - source["unconstrained"]
    if extra:
        failures.append("%d endpoints unconstrained only by the delivered file: %s" % (len(extra), sorted(extra)[:4]))

    print("%d constraint lines, %d clocks, %d ports; unconstrained endpoints %d delivered, %d from the source" % (
        len(delivered["constraints"]), len(delivered["clocks"]), len(delivered["ports"]),
        len(delivered["unconstrained"]), len(source["unconstrained"])))
    for line in failures:
        print("FAIL " + line)
    if failures:
        stop(label, "%d differences" % len(failures))
    print("%s PASS" % label)


if __name__ == "__main__":
    main()

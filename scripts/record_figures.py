#!/usr/bin/env python3
"""Write a sign-off run's main figures into runs/signoff.csv as its rows.

Usage: record_figures.py REPORT_JSON CSV

The rows of the run's configuration name are replaced, and other names'
rows are kept in place. Only a run whose verdict is PASS is recorded.
"""
import csv
import json
import sys

FIGURES = ["bench_latency_lines", "bench_pixel_interval_cycles", "cell_area_um2", "core_area_um2",
           "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "period_ns", "power_mw",
           "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]

report_path, csv_path = sys.argv[1:3]
report = json.load(open(report_path))
name = report["name"]
if report.get("verdict") != "PASS":
    sys.exit("RECORD FAIL: %s has verdict %s, not PASS" % (report_path, report.get("verdict")))
figures = report["figures"]
missing = [figure for figure in FIGURES if figure not in figures]
if missing:
    sys.exit("RECORD FAIL: %s has no %s" % (report_path, ", ".join(missing)))

with open(csv_path) as handle:
    rows = list(csv.reader(handle))
if rows[0] != ["name", "figure", "value"]:
    sys.exit("RECORD FAIL: %s does not start with name,figure,value" % csv_path)
kept = [row for row in rows[1:] if row[0] != name]
new = [[name, figure, "%.6g" % figures[figure]] for figure in FIGURES]
place = next((index for index, row in enumerate(rows[1:]) if row[0] == name), len(kept))
rows = [rows[0]] + kept[:place] + new + kept[place:]
with open(csv_path, "w", newline="") as handle:
    csv.writer(handle, lineterminator="\n").writerows(rows)
print("%d figures of %s recorded in %s" % (len(new), name, csv_path))

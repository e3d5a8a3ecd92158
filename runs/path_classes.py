#!/usr/bin/env python3
"""Failing endpoints by path class"""

import argparse
import csv
import re
import sys

# Path classes, first match wins: name, then a test on (startpoint, endpoint)
CLASSES = [
    ("Scan paths", lambda start, end: end.endswith("/SI") or start.startswith("scan_in")),
    ("Lane accumulators", lambda start, end: re.search(r"u_lane\.(real|imag)[01]\[", end) is not None),
    ("Derotator phase and frequency accumulators",
     lambda start, end: re.search(r"u_derot\.(phase|freq|shadow_phase|shadow_freq)\[", end) is not None),
    ("Candidate insertion", lambda start, end: end.startswith("u_cand")),
    ("SRAM paths and the map leak",
     lambda start, end: "u_sram/" in start or "u_sram/" in end or end.startswith("u_map.")),
    ("West ports", lambda start, end: re.match(r"(s_axis_|dfe_)", start) is not None
     or re.match(r"(s_axis_|dfe_)", end) is not None),
    ("North ports, report stream", lambda start, end: start.startswith("m_axis_") or end.startswith("m_axis_")),
    ("North ports, register port", lambda start, end: start.startswith("cfg_") or end.startswith("cfg_")),
    ("Reset and test pins", lambda start, end: start in ("rst_n", "test_mode", "scan_en")),
    ("Other derotator paths", lambda start, end: end.startswith("u_derot.")),
    ("Power unit", lambda start, end: end.startswith("u_power.")),
    ("Other lane array paths", lambda start, end: end.startswith("u_lanes.")),
    ("Other", lambda start, end: True),
]

# Read the arguments
parser = argparse.ArgumentParser(description="Sort failing setup endpoints by path class")
parser.add_argument("table", help="endpoint table with slack_ps, startpoint and endpoint columns")
args = parser.parse_args()

# Read the endpoints
rows = list(csv.DictReader(open(args.table), delimiter="\t"))
if not rows and not open(args.table).read().startswith("slack_ps"):
    sys.exit(f"path_classes: {args.table} has no header")
print(f"path_classes: {len(rows)} failing endpoints in {args.table}")

# Sort each into its class
totals = {name: [0, 0.0, 0.0, ""] for name, _ in CLASSES}
for row in rows:
    start = re.sub(r"/(CLK|clk)$", "", row["startpoint"])
    end = row["endpoint"]
    slack = float(row["slack_ps"])
    for name, test in CLASSES:
        if test(start, end):
            total = totals[name]
            total[0] += 1
            total[1] += slack
            if slack < total[2]:
                total[2] = slack
                total[3] = end
            break

# Print the table
print()
print(f"{'Path class':46} {'Ends':>6} {'WNS ps':>8} {'TNS ns':>8}  Worst endpoint")
for name, _ in CLASSES:
    count, tns, wns, worst = totals[name]
    if count:
        print(f"{name:46} {count:6d} {wns:8.1f} {tns / 1000:8.2f}  {worst}")
all_tns = sum(total[1] for total in totals.values())
all_wns = min((total[2] for total in totals.values()), default=0.0)
print(f"{'All':46} {len(rows):6d} {all_wns:8.1f} {all_tns / 1000:8.2f}")

#!/usr/bin/env python3
"""Grade design description"""

import argparse
import json

# Read the arguments
parser = argparse.ArgumentParser(description="Write the design description of a speed grade")
parser.add_argument("--design", required=True, help="design description of the 1.0 GHz block")
parser.add_argument("--clock", required=True, help="clock port whose period the grade sets")
parser.add_argument("--period-ns", required=True, type=float, help="period of that clock in ns")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Set the period and target of the named clock, everything else as it is
design = json.load(open(args.design))
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

# Write it
with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"grade_design: {args.output} has {args.clock} at {args.period_ns} ns")

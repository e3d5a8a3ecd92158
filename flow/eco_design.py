#!/usr/bin/env python3
"""ECO design description"""

import argparse
import json
import os
import sys

# Read the arguments
parser = argparse.ArgumentParser(description="Point a patched copy's design description into the copy")
parser.add_argument("--design", required=True, help="patched design description, with paths from the copy's root")
parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
cases = os.path.join(args.copy, "tests/cases")
missing = []


def inside(path):
    moved = os.path.join(args.copy, path)
    if not os.path.exists(moved):
        missing.append(moved)
    return moved


# Move the RTL, bench, case and model paths into the copy
design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]
design["model"] = inside(design["model"])
if missing:
    sys.exit("eco_design: missing in the copy: " + " ".join(missing))

# Give every run the copy's case folder
runs = []
for plusargs in bench["plusargs"]:
    given = [word for word in plusargs.split() if word.startswith("+cases=")]
    if given and given != [f"+cases={cases}"]:
        sys.exit(f"eco_design: run '{plusargs}' names another case folder")
    runs.append(plusargs if given else f"{plusargs} +cases={cases}")
bench["plusargs"] = runs

# Write it
with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco_design: {args.output} has {len(design['files'])} RTL files and {len(runs)} bench runs in {args.copy}")

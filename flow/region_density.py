#!/usr/bin/env python3
"""Cell density of a region of a placed layout"""

import argparse
import re
import subprocess
import sys


def tcl_setting(paths, name):
    script = "".join(f"source {{{path}}}\n" for path in paths) + f"puts ${name}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"region_density: no setting {name} in {' '.join(paths)}: {result.stderr.strip()}")
    return [float(value) for value in result.stdout.split()]


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Read the arguments
parser = argparse.ArgumentParser(description="Standard-cell area over the row area that can hold cells, in a box")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", nargs="+", required=True, help="settings that give lane_region, core-relative um")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_L")
args = parser.parse_args()

# Read the layout
print(f"region_density: reading {args.def_file}", flush=True)
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
rows = [(int(x), int(y), int(count), int(step)) for _, x, y, count, step in
        re.findall(r"^ROW (\S+) \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
if not rows:
    sys.exit(f"region_density: no rows in {args.def_file}")
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    sys.exit(f"region_density: no COMPONENTS in {args.def_file}")
sizes = cell_sizes(args.lef)
core_x = min(row[0] for row in rows) / units
core_y = min(row[1] for row in rows) / units
x0, y0, x1, y1 = tcl_setting(args.settings, "lane_region")
box = (core_x + x0, core_y + y0, core_x + x1, core_y + y1)
row_height = 0.27

# Row area inside the box
free = 0.0
for x, y, count, step in rows:
    left, bottom = x / units, y / units
    right, top = left + count * step / units, bottom + row_height
    width = min(right, box[2]) - max(left, box[0])
    height = min(top, box[3]) - max(bottom, box[1])
    if width > 0 and height > 0:
        free += width * height

# Cell area inside the box, by cell centre, taps counted against the free area
cells = taps = 0.0
count = 0
for statement in components.group(1).split(";"):
    found = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if not found:
        if statement.strip():
            sys.exit(f"region_density: unread component: {statement.strip()[:80]}")
        continue
    name, master, x, y = found.groups()
    if master not in sizes:
        sys.exit(f"region_density: no LEF size for {master}")
    width, height = sizes[master]
    if master.startswith("fakeram") or master.startswith("FILLER") or master.startswith("DECAP"):
        continue
    centre_x, centre_y = int(x) / units + width / 2, int(y) / units + height / 2
    if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
        if master == args.tap:
            taps += width * height
        else:
            cells += width * height
            count += 1
if free - taps <= 0:
    sys.exit("region_density: the region holds no rows")
density = 100 * cells / (free - taps)
print(f"region_density: box {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f} um, {count} cells of {cells:.1f} um2 "
      f"over {free - taps:.1f} um2 of rows less taps: {density:.1f}%")

#!/usr/bin/env python3
"""Pin places of a derivative outline"""

import argparse
import re
import sys

# Routing tracks of the pin layers, offset and pitch in database units across the edge
TRACKS = {"M4": (12, 48), "M5": (12, 48), "M6": (16, 64), "M7": (16, 64)}


def outline_size(path, site_width, row_height):
    text = open(path).read()
    sites = re.search(r"^set outline_sites (\d+)", text, re.M)
    rows = re.search(r"^set outline_rows (\d+)", text, re.M)
    if not sites or not rows:
        sys.exit(f"scale_pins: no outline_sites or outline_rows in {path}")
    return int(sites.group(1)) * site_width, int(rows.group(1)) * row_height


# Read the arguments
parser = argparse.ArgumentParser(description="Move frozen pins to a smaller die, on the same edges, layers and order")
parser.add_argument("--pins", required=True, help="frozen pin table of the released outline")
parser.add_argument("--from-outline", required=True)
parser.add_argument("--to-outline", required=True)
parser.add_argument("--core-margin", type=int, default=2160, help="die edge to core edge, database units")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Read the frozen pins
text = open(args.pins).read()
rows = re.findall(r"^\s*\{\{(\S+)\} (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)\}\s*$", text, re.M)
listed = len(re.findall(r"^\s*\{\{", text, re.M))
if not rows or len(rows) != listed:
    sys.exit(f"scale_pins: read {len(rows)} of {listed} pin rows in {args.pins}")
pins = [(name, layer, int(x1), int(y1), int(x2), int(y2), status) for name, layer, x1, y1, x2, y2, status in rows]
old_width, old_height = outline_size(args.from_outline, 54, 270)
new_width, new_height = outline_size(args.to_outline, 54, 270)
margin = args.core_margin
old_die = (old_width + 2 * margin, old_height + 2 * margin)
new_die = (new_width + 2 * margin, new_height + 2 * margin)
print(f"scale_pins: {len(pins)} pins from a die of {old_die[0]} x {old_die[1]} to {new_die[0]} x {new_die[1]}", flush=True)


# Find the edge of each pin
def edge_of(pin):
    _, _, x1, y1, x2, y2, _ = pin
    if x1 == 0:
        return "west"
    if y1 == 0:
        return "south"
    if y2 == old_die[1]:
        return "north"
    if x2 == old_die[0]:
        return "east"
    sys.exit(f"scale_pins: pin {pin[0]} lies on no edge")


# Scale the place along the edge with the core, and snap each pin to a free track of its layer in its order
placed = {}
for edge in ("west", "north", "south", "east"):
    along_x = edge in ("north", "south")
    old_length, new_length = (old_width, new_width) if along_x else (old_height, new_height)
    members = sorted((pin for pin in pins if edge_of(pin) == edge),
                     key=lambda pin: (pin[2] + pin[4]) if along_x else (pin[3] + pin[5]))
    last = {}
    previous = None
    for pin in members:
        name, layer, x1, y1, x2, y2, status = pin
        low, high = (x1, x2) if along_x else (y1, y2)
        centre = (low + high) / 2
        scaled = margin + (centre - margin) * new_length / old_length
        offset, pitch = TRACKS[layer]
        track = round((scaled - offset) / pitch)
        track = max(track, last.get(layer, track - 1) + 1)
        # Stay beyond the pin before on any layer, where the released edge had it before
        if previous is not None:
            old_centre, new_centre = previous
            while centre > old_centre and offset + track * pitch <= new_centre:
                track += 1
        last[layer] = track
        middle = offset + track * pitch
        previous = (centre, middle)
        half = (high - low) // 2
        if along_x:
            y1, y2 = (y1, y2) if edge == "south" else (new_die[1] - (y2 - y1), new_die[1])
            placed[name] = (name, layer, middle - half, y1, middle + half, y2, status)
        else:
            x1, x2 = (x1, x2) if edge == "west" else (new_die[0] - (x2 - x1), new_die[0])
            placed[name] = (name, layer, x1, middle - half, x2, middle + half, status)

# Check that the order along each edge is kept and every pin stays inside the core's span
faults = []
for edge in ("west", "north", "south", "east"):
    along_x = edge in ("north", "south")
    key = (lambda pin: pin[2] + pin[4]) if along_x else (lambda pin: pin[3] + pin[5])
    old_order = sorted((pin for pin in pins if edge_of(pin) == edge), key=key)
    for first, second in zip(old_order, old_order[1:]):
        if key(first) < key(second) and key(placed[first[0]]) >= key(placed[second[0]]):
            faults.append(f"{first[0]} and {second[0]} changed order on the {edge} edge")
    old_order = [pin[0] for pin in old_order]
    span = new_width if along_x else new_height
    for name in old_order:
        pin = placed[name]
        low, high = (pin[2], pin[4]) if along_x else (pin[3], pin[5])
        if low < margin or high > margin + span:
            faults.append(f"{name} leaves the core's span")
if faults:
    sys.exit("scale_pins: " + "; ".join(faults[:8]))

# Write the table in the frozen pins' format
with open(args.output, "w") as output:
    output.write("# Signal pins of the compact derivative\n")
    output.write(f"# Generated by flow/scale_pins.py from {args.pins}, scaled from the core of {args.from_outline} to\n")
    output.write(f"# that of {args.to_outline}. Do not edit.\n")
    output.write("# Each row gives a pin, its layer, its box in database units and its placement status.\n\n")
    output.write("set frozen_pin_units 1000\n")
    output.write("set frozen_pins {\n")
    for name in sorted(placed):
        name, layer, x1, y1, x2, y2, status = placed[name]
        output.write(f"    {{{{{name}}} {layer} {x1} {y1} {x2} {y2} {status}}}\n")
    output.write("}\n")
print(f"scale_pins: wrote {args.output}, edge order kept")

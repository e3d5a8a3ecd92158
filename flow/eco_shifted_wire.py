#!/usr/bin/env python3
# Rerouted wire shifted onto a held net

import argparse
import re
import sys


def section(text, name):
    start = text.index(f'\n{name} ')
    return start, text.index(f'\nEND {name}', start)


def net_record(text, name):
    start, end = section(text, 'NETS')
    match = re.search(r'\n(\s*-\s+' + re.escape(name) + r'\s.*?;)', text[start:end], re.S)
    if not match:
        sys.exit(f'eco_shifted_wire: no net {name} in NETS')
    return start + match.start(1), start + match.end(1), match.group(1)


def segments(record):
    # Straight wires of a record as (layer, fixed coordinate, low, high, horizontal)
    found = []
    for layer, x1, y1, x2, y2 in re.findall(
            r'(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)', record):
        if y2 == '*':
            found.append((layer, int(y1), *sorted((int(x1), int(x2))), True))
        elif x2 == '*':
            found.append((layer, int(x1), *sorted((int(y1), int(y2))), False))
    return found


def held_rectangles(text, layer):
    start, end = section(text, 'SPECIALNETS')
    found = []
    net = None
    for line in text[start:end].split('\n'):
        header = re.match(r'\s*-\s+(\S+)', line)
        if header:
            net = header.group(1)
        shape = re.match(r'\s*\+\s*RECT\s+' + layer + r'\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
        if shape:
            found.append((net, *map(int, shape.groups())))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--held', required=True, help='held DEF that the clearance route reads')
    parser.add_argument('--routed', required=True, help='DEF that the clearance route wrote')
    parser.add_argument('--net', required=True, help='rerouted net whose longest wire is shifted')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    held = open(args.held).read()
    _, _, routed = net_record(open(args.routed).read(), args.net)
    layer, fixed, low, high, horizontal = max(segments(routed), key=lambda segment: segment[3] - segment[2])

    # Try one track either side, and take the first that lands on another net's held wire
    axis = 'Y' if horizontal else 'X'
    tracks = re.search(r'\nTRACKS ' + axis + r' -?\d+ DO \d+ STEP (\d+) LAYER ' + layer + ' ;', held)
    if not tracks:
        sys.exit(f'eco_shifted_wire: no {axis} tracks of {layer} in {args.held}')
    rectangles = held_rectangles(held, layer)
    for place in (fixed + int(tracks.group(1)), fixed - int(tracks.group(1))):
        hit = sorted({net for net, x1, y1, x2, y2 in rectangles if net != args.net and (
            y1 <= place <= y2 and x1 < high and x2 > low if horizontal else x1 <= place <= x2 and y1 < high and y2 > low)})
        if hit:
            break
    else:
        sys.exit(f'eco_shifted_wire: no held wire one track beside the {layer} wire of {args.net}')

    # Move every point of the wire on that line, and fix the wire so that the router keeps it where it stands
    if horizontal:
        point = re.compile(r'\(\s*(-?\d+|\*)\s+' + str(fixed) + r'\s*\)')
        shifted = point.sub(lambda match: f'( {match.group(1)} {place} )', routed)
    else:
        point = re.compile(r'\(\s*' + str(fixed) + r'\s+(-?\d+|\*)\s*\)')
        shifted = point.sub(lambda match: f'( {place} {match.group(1)} )', routed)
    shifted = re.sub(r'\+\s*ROUTED\b', '+ FIXED', shifted)
    start, end, _ = net_record(held, args.net)
    open(args.output, 'w').write(held[:start] + shifted + held[end:])
    print(f'eco_shifted_wire: moved the {layer} wire of {args.net} from {fixed} to {place} onto {" ".join(hit)}, '
          f'fixed, written to {args.output}')


if __name__ == '__main__':
    main()

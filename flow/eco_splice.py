#!/usr/bin/env python3
# Held wiring for the ECO route

import argparse
import re
import sys


def read_widths(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
        elif len(words) >= 2 and words[0] == 'WIDTH' and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == 'END' and words[1] == layer:
            layer = None
    if not widths:
        sys.exit(f'eco_splice: no layer widths in {path}')
    return widths


def split_def(path):
    # Head, NETS records, SPECIALNETS records and tail, each record as its text
    lines = open(path).read().split('\n')
    parts = {'head': [], 'SPECIALNETS': [], 'NETS': [], 'middle': [], 'tail': []}
    place = 'head'
    record = []
    order = []
    for line in lines:
        header = re.match(r'(SPECIALNETS|NETS)\s+\d+\s*;', line)
        if header and place in ('head', 'middle'):
            place = header.group(1)
            order.append(place)
            continue
        if place in ('SPECIALNETS', 'NETS'):
            if line.startswith('END ' + place):
                if record:
                    sys.exit(f'eco_splice: {path} has an open record in {place}')
                place = 'middle' if len(order) < 2 else 'tail'
                continue
            record.append(line)
            if line.rstrip().endswith(';'):
                parts[place].append('\n'.join(record))
                record = []
            continue
        parts[place].append(line)
    if order != ['SPECIALNETS', 'NETS']:
        sys.exit(f'eco_splice: {path} does not hold SPECIALNETS and then NETS')
    return parts


def net_name(record):
    match = re.match(r'\s*-\s+(\S+)', record)
    if not match:
        sys.exit(f'eco_splice: cannot read the record {record[:80]!r}')
    return match.group(1)


def join_def(parts, path):
    with open(path, 'w') as out:
        out.write('\n'.join(parts['head']) + '\n')
        out.write(f"SPECIALNETS {len(parts['SPECIALNETS'])} ;\n")
        out.write(''.join(record + '\n' for record in parts['SPECIALNETS']))
        out.write('END SPECIALNETS\n')
        out.write(''.join(line + '\n' for line in parts['middle']))
        out.write(f"NETS {len(parts['NETS'])} ;\n")
        out.write(''.join(record + '\n' for record in parts['NETS']))
        out.write('END NETS\n')
        out.write('\n'.join(parts['tail']))


def split_record(record):
    # Connections and properties, and the wiring from ROUTED on
    match = re.search(r'\+\s+(ROUTED|FIXED|COVER)\b', record)
    if not match:
        return record.rstrip().rstrip(';').rstrip(), ''
    wiring = record[match.start():].rstrip()
    if not wiring.endswith(';'):
        sys.exit(f'eco_splice: the wiring of {net_name(record)} does not end the record')
    if re.search(r'\+\s+(?!ROUTED|FIXED|COVER)[A-Z]', wiring[1:]):
        sys.exit(f'eco_splice: the wiring of {net_name(record)} is followed by a property')
    return record[:match.start()].rstrip(), wiring[:-1]


def held_shapes(name, wiring, widths):
    # Rectangles and vias of a net's regular wiring, ends extended by half the width as the format defines
    rects = []
    vias = []
    for statement in re.split(r'\+\s+(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+', wiring)[1:]:
        tokens = re.findall(r'\(|\)|[^\s()]+', statement)
        layer = tokens.pop(0)
        if layer not in widths:
            sys.exit(f'eco_splice: {name} has wire on {layer}, which has no width')
        if tokens and tokens[0] == 'TAPER':
            tokens.pop(0)
        elif tokens and tokens[0] == 'TAPERRULE':
            del tokens[:2]
        half = round(widths[layer] * 1000) // 2
        points = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    sys.exit(f'eco_splice: {name} has a point {values} that is not plain')
                x = points[-1][0] if values[0] == '*' else int(values[0])
                y = points[-1][1] if values[1] == '*' else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == 'RECT':
                close = tokens.index(')', index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                x, y = points[-1]
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif token in ('MASK', 'VIRTUAL', 'STYLE'):
                sys.exit(f'eco_splice: {name} uses {token}, which is not handled')
            else:
                if index != len(tokens) - 1:
                    sys.exit(f'eco_splice: {name} has wire after the via {token}')
                vias.append((layer, points[-1], token))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                sys.exit(f'eco_splice: {name} has a diagonal wire')
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects, vias


def hold(args):
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    widths = read_widths(args.tech_lef)
    parts = split_def(args.edit)
    kept = []
    held = 0
    for record in parts['NETS']:
        name = net_name(record)
        if name in touched:
            kept.append(record)
            continue
        head, wiring = split_record(record)
        head = re.sub(r'\+\s+NONDEFAULTRULE\s+\S+', '', head)
        lines = [head]
        rects, vias = held_shapes(name, wiring, widths) if wiring else ([], [])
        for layer, x1, y1, x2, y2 in rects:
            lines.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )')
        for number, (layer, (x, y), via) in enumerate(vias):
            lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        parts['SPECIALNETS'].append('\n'.join(lines) + ' ;')
        held += 1
    missing = touched - {net_name(record) for record in kept}
    if missing:
        sys.exit(f'eco_splice: {len(missing)} touched nets are not in {args.edit}, first {sorted(missing)[0]}')
    parts['NETS'] = kept
    join_def(parts, args.output)
    print(f'eco_splice: {held} nets held as special wiring, {len(kept)} left to route, written to {args.output}')


def splice(args):
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    routed = {net_name(record): record for record in split_def(args.routed)['NETS']}
    parts = split_def(args.edit)
    count = 0
    for position, record in enumerate(parts['NETS']):
        name = net_name(record)
        if name not in touched:
            continue
        if name not in routed:
            sys.exit(f'eco_splice: {name} is not in {args.routed}')
        head, wiring = split_record(record)
        routed_head, routed_wiring = split_record(routed[name])
        if re.findall(r'\(\s*\S+\s+\S+\s*\)', head) != re.findall(r'\(\s*\S+\s+\S+\s*\)', routed_head):
            sys.exit(f'eco_splice: {name} has other pins in {args.routed}')
        if wiring:
            sys.exit(f'eco_splice: {name} still has wire in {args.edit}')
        if not routed_wiring and len(re.findall(r'\(\s*\S+\s+\S+\s*\)', head)) > 1:
            sys.exit(f'eco_splice: {name} has no wire in {args.routed}')
        parts['NETS'][position] = head + ('\n      ' + routed_wiring if routed_wiring else '') + ' ;'
        count += 1
    if count != len(touched):
        sys.exit(f'eco_splice: {len(touched) - count} touched nets are not in {args.edit}')
    join_def(parts, args.output)
    print(f'eco_splice: wiring of {count} nets spliced into {args.output}')


def release(args):
    # Free the untouched nets whose wire lies near a rule violation that the route left, so that a second route
    # has room. Clock nets are never freed. The freed nets lose their wire in the edited DEF and join the touched
    # list, so that they are rerouted and counted as rerouted.
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    widths = read_widths(args.tech_lef)
    margin = round(args.margin * 1000)
    boxes = []
    text = open(args.drc).read()
    for layer_box in re.finditer(r'bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*on Layer (\S+)',
                                 text):
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in layer_box.groups()[:4])
        boxes.append((layer_box.group(5), x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    if text.count('violation type:') != len(boxes):
        sys.exit(f'eco_splice: {text.count("violation type:")} violations in {args.drc} but {len(boxes)} boxes read')
    if not boxes:
        sys.exit(f'eco_splice: {args.drc} holds no violation, so nothing is freed')
    parts = split_def(args.edit)
    freed = []
    for position, record in enumerate(parts['NETS']):
        name = net_name(record)
        if name in touched:
            continue
        head, wiring = split_record(record)
        if not wiring or re.search(r'\+\s*USE\s+CLOCK', head):
            continue
        rects, vias = held_shapes(name, wiring, widths)
        near = any(layer == box_layer and x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2
                   for layer, x1, y1, x2, y2 in rects for box_layer, bx1, by1, bx2, by2 in boxes)
        if near:
            parts['NETS'][position] = head + ' ;'
            freed.append(name)
    if not freed:
        sys.exit(f'eco_splice: no untouched net lies within {args.margin} um of the {len(boxes)} violations')
    join_def(parts, args.output)
    open(args.touched_output, 'w').write('\n'.join(touched + freed) + '\n')
    print(f'eco_splice: {len(freed)} nets within {args.margin} um of {len(boxes)} violations freed: {" ".join(freed)}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    hold_parser = commands.add_parser('hold', help='make every net but the touched ones special wiring')
    hold_parser.add_argument('--edit', required=True, help='DEF of the edited layout, touched nets without wire')
    hold_parser.add_argument('--touched', required=True)
    hold_parser.add_argument('--tech-lef', required=True)
    hold_parser.add_argument('--output', required=True)
    splice_parser = commands.add_parser('splice', help='put the touched nets\' new wiring into the edited layout')
    splice_parser.add_argument('--edit', required=True)
    splice_parser.add_argument('--routed', required=True, help='DEF of the route with the held nets')
    splice_parser.add_argument('--touched', required=True)
    splice_parser.add_argument('--output', required=True)
    release_parser = commands.add_parser('release', help='free the untouched nets near the violations of a route')
    release_parser.add_argument('--edit', required=True)
    release_parser.add_argument('--touched', required=True)
    release_parser.add_argument('--drc', required=True, help="the router's violation report")
    release_parser.add_argument('--margin', type=float, default=0.5, help='distance from a violation, in um')
    release_parser.add_argument('--tech-lef', required=True)
    release_parser.add_argument('--output', required=True, help='edited DEF with the freed nets unwired')
    release_parser.add_argument('--touched-output', required=True)
    args = parser.parse_args()
    {'hold': hold, 'splice': splice, 'release': release}[args.command](args)


if __name__ == '__main__':
    main()

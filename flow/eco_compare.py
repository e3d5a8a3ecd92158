#!/usr/bin/env python3
# Metal-only change check

import argparse
import re
import sys
from collections import defaultdict


def sections(path):
    found = {}
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if name is None:
                match = re.match(r'(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|FILLS|VIAS|NONDEFAULTRULES)\s+\d+\s*;', line)
                if match:
                    name = match.group(1)
                    lines = []
                elif line.startswith(('DIEAREA', 'ROW', 'TRACKS')):
                    found.setdefault('FLOORPLAN', []).append(line.strip())
                continue
            if line.startswith('END ' + name):
                found[name] = lines
                name = None
                continue
            lines.append(line)
    if name is not None:
        sys.exit(f'eco_compare: {path} ends inside {name}')
    for needed in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
        if needed not in found:
            sys.exit(f'eco_compare: {path} has no {needed} section')
    return found


def records(lines):
    result = {}
    record = []
    for line in lines:
        record.append(line)
        if line.rstrip().endswith(';'):
            text = ''.join(record)
            record = []
            match = re.match(r'\s*-\s+(\S+)', text)
            if not match:
                sys.exit(f'eco_compare: cannot read the record {text[:80]!r}')
            result[match.group(1)] = text
    if record:
        sys.exit('eco_compare: a record is not closed')
    return result


def routing(text):
    # Routing of a net: its wiring statements without the connection list and properties
    match = re.search(r'\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b.*?(?=\n\s*\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD)\w|;\s*$)', text, re.S)
    return re.sub(r'\s+', ' ', match.group(0)).strip() if match else ''


def layer_lengths(wiring):
    lengths = defaultdict(float)
    for statement in re.split(r'\b(?:ROUTED|FIXED|NEW)\s+', wiring)[1:]:
        words = statement.split()
        layer = words[0]
        statement = re.sub(r'RECT\s*\([^)]*\)', ' ', statement)
        last = None
        for virtual, point in re.findall(r'(VIRTUAL\s*)?\(\s*([^)]*)\)', statement):
            point = point.split()
            if virtual:
                last = None
            x, y = point[0], point[1]
            if last is not None:
                x = last[0] if x == '*' else x
                y = last[1] if y == '*' else y
                lengths[layer] += abs(int(x) - int(last[0])) + abs(int(y) - int(last[1]))
            last = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='final DEF of the base')
    parser.add_argument('--eco', required=True, help='final DEF of the ECO')
    parser.add_argument('--touched', required=True, help='nets that the ECO may route again, one a line')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    touched = {line.strip() for line in open(args.touched) if line.strip()}
    if not touched:
        sys.exit(f'eco_compare: {args.touched} names no net')
    print(f'eco_compare: reading {args.base}', flush=True)
    base = sections(args.base)
    print(f'eco_compare: reading {args.eco}', flush=True)
    eco = sections(args.eco)
    faults = []

    # Cells and their places, fillers too
    base_cells = records(base['COMPONENTS'])
    eco_cells = records(eco['COMPONENTS'])
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    resized = []
    moved = []
    for name in set(base_cells) & set(eco_cells):
        old = base_cells[name].split()
        new = eco_cells[name].split()
        if old[2] != new[2]:
            resized.append(name)
        elif old != new:
            moved.append(name)
    for label, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', sorted(moved))):
        if names:
            faults.append(f'{len(names)} cells {label}, first {names[0]}')

    # Pins, power and floorplan
    for section in ('PINS', 'SPECIALNETS', 'FLOORPLAN', 'BLOCKAGES', 'FILLS', 'VIAS', 'NONDEFAULTRULES'):
        if base.get(section, []) != eco.get(section, []):
            faults.append(f'section {section} differs')

    # Wiring of every net
    base_nets = records(base['NETS'])
    eco_nets = records(eco['NETS'])
    missing = sorted(set(base_nets) - set(eco_nets))
    if missing:
        faults.append(f'{len(missing)} nets of the base are gone, first {missing[0]}')
    unknown = sorted(touched - set(eco_nets))
    if unknown:
        faults.append(f'{len(unknown)} touched nets are not in the ECO layout, first {unknown[0]}')
    new_nets = sorted(set(eco_nets) - set(base_nets))
    untouched_new = [name for name in new_nets if name not in touched]
    if untouched_new:
        faults.append(f'{len(untouched_new)} new nets are not in the touched list, first {untouched_new[0]}')
    changed = []
    clock_changed = []
    for name in sorted(set(base_nets) & set(eco_nets)):
        if name in touched:
            continue
        if base_nets[name] != eco_nets[name]:
            changed.append(name)
            if re.search(r'\+\s+USE\s+CLOCK', base_nets[name]):
                clock_changed.append(name)
    if changed:
        faults.append(f'{len(changed)} nets outside the edit changed, {len(clock_changed)} of them clock nets, first {changed[0]}')
    touched_clocks = sorted(name for name in touched if name in eco_nets and re.search(r'\+\s+USE\s+CLOCK', eco_nets[name]))
    if touched_clocks:
        faults.append(f'{len(touched_clocks)} clock nets routed again, first {touched_clocks[0]}')

    # Layers of the touched nets, before and after
    before = defaultdict(float)
    after = defaultdict(float)
    for name in touched:
        for layer, length in layer_lengths(routing(base_nets.get(name, ''))).items():
            before[layer] += length
        for layer, length in layer_lengths(routing(eco_nets.get(name, ''))).items():
            after[layer] += length
    units = 1000.0

    lines = [f'Base {args.base}', f'ECO  {args.eco}', '',
             f'cells_added {len(added)}', f'cells_removed {len(removed)}', f'cells_resized {len(resized)}',
             f'cells_moved {len(moved)}', f'nets_rerouted {len(touched)}', f'nets_new {len(new_nets)}',
             f'other_nets_changed {len(changed)}', f'clock_nets_changed {len(clock_changed) + len(touched_clocks)}', '',
             'Wire of the rerouted nets by layer, um', f'{"layer":6} {"base":>9} {"eco":>9}']
    for layer in sorted(set(before) | set(after)):
        lines.append(f'{layer:6} {before[layer] / units:9.1f} {after[layer] / units:9.1f}')
    lines.append('')
    lines += [f'changed {name}' for name in changed]
    lines += [f'FAULT {fault}' for fault in faults]
    lines.append('METAL-ONLY ' + ('FAIL' if faults else 'PASS'))
    open(args.report, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:40] + [line for line in lines[40:] if not line.startswith('changed ')]))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# Planted faults for the metal-only check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='final DEF of an ECO')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    lines = open(args.layout).read().split('\n')
    section = None
    moved_cell = moved_wire = None
    in_clock = False
    for index, line in enumerate(lines):
        header = re.match(r'(COMPONENTS|NETS|END)\b', line)
        if header:
            section = header.group(1)
        if section == 'COMPONENTS' and moved_cell is None and not re.search(r'FILLER|TAPCELL', line):
            match = re.match(r'(\s*-\s+(\S+)\s+\S+.*PLACED \( )(\d+)( .*)', line)
            if match:
                lines[index] = f'{match.group(1)}{int(match.group(3)) + 54}{match.group(4)}'
                moved_cell = match.group(2)
        if section == 'NETS' and moved_wire is None:
            if re.match(r'\s*-\s+clknet_', line):
                in_clock = True
            match = re.match(r'(\s*\+ ROUTED M\d+ \( )(\d+)( \d+ \) \( )(\d+)( \* \).*)', line)
            if in_clock and match:
                shift = 36
                lines[index] = (f'{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}'
                                f'{int(match.group(4)) + shift}{match.group(5)}')
                moved_wire = line
    if moved_cell is None or moved_wire is None:
        sys.exit('eco_bad_layout: found no cell or no clock wire to move')
    open(args.output, 'w').write('\n'.join(lines))
    print(f'eco_bad_layout: moved cell {moved_cell} by one site and a clock wire by one track')


if __name__ == '__main__':
    main()

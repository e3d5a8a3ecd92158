#!/usr/bin/env python3
# Register names of an ECO netlist for equivalence

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='final netlist of the ECO')
    parser.add_argument('--registers', required=True, help='spare flip-flop and register of the patched RTL, one pair a line')
    parser.add_argument('--ladder', required=True, help='register list of the patched RTL\'s synthesis')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    # Take each register's instance name from the synthesis of the patched RTL
    instances = {}
    for line in open(args.ladder):
        fields = line.rstrip('\n').split('\t')
        if len(fields) >= 3 and not line.startswith(('#', 'stage')):
            instances[fields[0]] = fields[2]
    pairs = [line.split() for line in open(args.registers) if line.strip()]

    text = open(args.netlist).read()
    for spare, register in pairs:
        if register not in instances:
            sys.exit(f'eco_equivalence_names: the synthesis has no register {register}')
        text, count = re.subn(rf'^(\s*\S+\s+){re.escape(spare)}(\s+\()', rf'\g<1>\\{instances[register]} \g<2>', text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f'eco_equivalence_names: no instance {spare} in {args.netlist}')
        print(f'eco_equivalence_names: {spare} is checked as {instances[register]}')

    # Give each base register the instance name of its register in that synthesis, whose cell kind in the name may
    # differ where the patched RTL changed the register's logic
    names = set(instances.values())
    taken = set(re.findall(r'^\s*\S+\s+\\(\S+)\s+\(', text, flags=re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        name = match.group(2)
        register = name.split('$_')[0]
        if name in names or register not in instances or instances[register] in taken:
            return match.group(0)
        renamed += 1
        taken.add(instances[register])
        print(f'eco_equivalence_names: {name} is checked as {instances[register]}')
        return f'{match.group(1)}\\{instances[register]} {match.group(3)}'

    text = re.sub(r'^(\s*\S+\s+)\\(\S+\$_[A-Z]+(?:_[A-Z0-9]+)*_)(\s+\()', rename, text, flags=re.M)
    print(f'eco_equivalence_names: {len(pairs)} spare flip-flops and {renamed} base registers renamed')
    open(args.output, 'w').write(text)


if __name__ == '__main__':
    main()

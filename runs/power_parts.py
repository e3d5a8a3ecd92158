#!/usr/bin/env python3
# Power by part

import argparse
import collections
import csv
import re
import sys

PARTS = [
    ("sram", "SRAMs, from their Liberty views"),
    ("clock", "Clock tree: buffers, clock gates and their buffers"),
    ("flop", "Flip-flops"),
    ("logic", "Logic, hold cells and spares"),
]
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_gate_buffer_|sram_gate_buffer_|sram_clock_buffer_)")


def part(instance, cell):
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith("ICG") or CLOCK_NAMES.match(instance):
        return "clock"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's power of each instance by part of the block")
    parser.add_argument("--instances", nargs="+", required=True, metavar="LEVEL=TSV",
                        help="level and sign-off's power/instances.tsv of its run")
    parser.add_argument("--estimate-mw", type=float, required=True, help="SRAM estimates added per instance, in mW")
    args = parser.parse_args()

    levels = []
    totals = {}
    for entry in args.instances:
        level, path = entry.split("=", 1)
        sums = collections.Counter()
        count = 0
        with open(path) as table:
            reader = csv.DictReader(table, delimiter="\t")
            missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
            if missing:
                sys.exit(f"power_parts: {path} lacks the columns {sorted(missing)}")
            for row in reader:
                sums[part(row["instance"], row["cell"])] += float(row["total_w"]) * 1e3
                count += 1
        if not count:
            sys.exit(f"power_parts: {path} holds no instance")
        print(f"power_parts: {level}: {count} instances from {path}", file=sys.stderr)
        levels.append(level)
        totals[level] = sums

    # Print the table
    width = max(len(label) for _, label in PARTS + [("", "SRAMs, estimate added per instance")])
    print(f"{'Part':<{width}}  " + "  ".join(f"{level:>22}" for level in levels))
    for key, label in PARTS[:1]:
        print(f"{label:<{width}}  " + "  ".join(f"{totals[level][key]:>19.2f} mW" for level in levels))
    print(f"{'SRAMs, estimate added per instance':<{width}}  " + "  ".join(f"{args.estimate_mw:>19.2f} mW" for _ in levels))
    for key, label in PARTS[1:]:
        print(f"{label:<{width}}  " + "  ".join(f"{totals[level][key]:>19.2f} mW" for level in levels))
    print(f"{'Total':<{width}}  " + "  ".join(f"{sum(totals[level].values()) + args.estimate_mw:>19.2f} mW"
                                             for level in levels))


if __name__ == "__main__":
    main()

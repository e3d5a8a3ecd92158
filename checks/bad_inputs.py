#!/usr/bin/env python3
# Faulty copies of a netlist or layout

import argparse
import re
import sys


def scan_flops(text):
    return list(re.finditer(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M))


def reconnect(text, match, pin, value):
    body = match.group(3)
    changed, count = re.subn(rf"\.{pin}\((?:[^()]|\{{[^}}]*\}})*\)", f".{pin}({value})", body)
    if count != 1:
        sys.exit(f"bad_inputs: {match.group(2)} has no single pin {pin}")
    start, end = match.span(3)
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist or DEF with one planted fault")
    parser.add_argument("fault", choices=["cut-chain", "tie-scan-enable", "float-output", "slvt", "shrink-core"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--index", type=int, default=1000, help="which scan flip-flop, in file order")
    parser.add_argument("--port", default="dfe_valid")
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()

    if options.fault in ("cut-chain", "tie-scan-enable"):
        flops = scan_flops(text)
        if len(flops) <= options.index:
            sys.exit(f"bad_inputs: only {len(flops)} scan flip-flops")
        match = flops[options.index]
        pin = "SI" if options.fault == "cut-chain" else "SE"
        text = reconnect(text, match, pin, "1'b0")
        print(f"Tied {match.group(2)}/{pin} low")

    elif options.fault == "float-output":
        text, count = re.subn(rf"\.(\w+)\({re.escape(options.port)}\)\);", rf".\1({options.port}_floating));", text)
        if count != 1:
            sys.exit(f"bad_inputs: {count} drivers of {options.port} found")
        print(f"Disconnected the driver of {options.port}")

    elif options.fault == "slvt":
        text, count = re.subn(r"^(\s*-\s+\S+\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text, flags=re.M)
        if count == 0:
            sys.exit("bad_inputs: no RVT cell in the layout")
        print(f"Changed {count} RVT cells to SLVT")

    elif options.fault == "shrink-core":
        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)
        if not rows:
            sys.exit("bad_inputs: no row in the layout")
        heights = sorted({int(y) for y in rows})
        cut = heights[len(heights) * 4 // 5]
        kept = []
        removed = 0
        for line in text.splitlines(keepends=True):
            found = re.match(r"ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", line)
            if found and int(found.group(1)) >= cut:
                removed += 1
                continue
            kept.append(line)
        text = "".join(kept)
        print(f"Removed {removed} rows from y = {cut} up")

    with open(options.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Hold cells by end pin

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((\{.*?\}|[^()]*?)\)", re.S)
PORT = re.compile(r"^ (input|output|inout) (\[(\d+):(\d+)\] )?(\S+);", re.M)


def progress(message):
    print(f"hold_causes: {message}", file=sys.stderr, flush=True)


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    ports = {}
    for match in PORT.finditer(text):
        direction, high, low, name = match.group(1), match.group(3), match.group(4), match.group(5)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for connection in CONNECTION.finditer(body):
            pin, net = connection.group(1), connection.group(2).strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net
        instances[name] = (cell, pins)

    # Stop on an instance that the pattern above did not take whole
    started = len(re.findall(r"^ \S+ (?:\\\S+ |\S+) \(", text, re.M))
    if started != len(instances) or not ports:
        sys.exit(f"hold_causes: {path}: {len(instances)} of {started} instances and {len(ports)} port bits read")
    return ports, instances


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def connect(ports, instances, directions):
    driver = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    unknown = set()
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get((cell, base(pin)))
            if direction is None:
                unknown.add(f"{cell}/{pin}")
            elif direction == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if unknown:
        sys.exit(f"hold_causes: no LEF direction for {len(unknown)} pins, such as {sorted(unknown)[0]}")
    return driver, loads


ROWS = [
    ("si_other_leaf", "Scan input, previous flip-flop on another clock-tree leaf"),
    ("si_same_leaf", "Scan input, previous flip-flop on the same leaf"),
    ("si_port", "Scan input, from a ``scan_in`` port"),
    ("sram_wd_in", "SRAM write data (``wd_in``)"),
    ("sram_addr_in", "SRAM address (``addr_in``)"),
    ("sram_enable", "SRAM chip and write enables, and the enables of SRAM clock gates"),
    ("gate_enable", "Enables of other clock gates"),
    ("spare", "Tied inputs of spare flip-flops"),
    ("SE", "Scan and test enables of flip-flops and clock gates"),
    ("d_port", "Flip-flop D, from an input port"),
    ("d_logic", "Flip-flop D, from a flip-flop or logic"),
    ("d_and_si", "Both a flip-flop D and a scan input"),
    ("output", "Output port"),
    ("logic", "Inputs of logic gates only"),
]


def main():
    parser = argparse.ArgumentParser(description="Count hold cells by the pin that each chain of them ends at")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--prefix", default="hold", help="instance name of the hold cells, before their number")
    parser.add_argument("--expect", type=int, help="number of hold cells that the count must come to")
    arguments = parser.parse_args()

    progress(f"reading pin directions from {len(arguments.lef)} LEF files")
    directions = pin_directions(arguments.lef)
    progress(f"reading {arguments.netlist}")
    ports, instances = read_netlist(arguments.netlist)
    progress(f"{len(instances)} instances, {len(ports)} port bits")
    driver, loads = connect(ports, instances, directions)

    # Find the hold cells
    numbered = re.compile(re.escape(arguments.prefix) + r"\d+")
    hold = {name for name in instances if numbered.fullmatch(name)}
    progress(f"{len(hold)} hold cells named {arguments.prefix}<n>")
    if not hold:
        sys.exit("hold_causes: no hold cell found")
    for name in hold:
        cell, pins = instances[name]
        if sorted(pins) != ["A", "Y"] or pins["A"] not in driver:
            sys.exit(f"hold_causes: hold cell {name} ({cell}) is not a driven buffer with pins A and Y")

    def cell_of(name):
        return instances[name][0]

    def passes(name):
        return name != "port" and (name in hold or re.match(r"(BUF|INV|HB)", cell_of(name)))

    def sequential(name):
        return re.match(r"(SDF|DFF|ICG|DHL|DLL|fakeram)", cell_of(name))

    # Walk forward through hold cells, buffers and inverters to the pins that end the chain
    def ends(name):
        found = []
        pending = [instances[name][1]["Y"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads[net]:
                if passes(load[0]):
                    pending.append(instances[load[0]][1]["Y"])
                else:
                    found.append(load)
        return found

    # Walk back from the head of the chain through buffers and inverters to the pin that launches it
    def launch(name):
        while driver[instances[name][1]["A"]][0] in hold:
            name = driver[instances[name][1]["A"]][0]
        source = driver[instances[name][1]["A"]]
        while passes(source[0]):
            source = driver[instances[source[0]][1]["A"]]
        return source

    # Sort every hold cell into one row
    counts = collections.Counter()
    delay = collections.Counter()
    pins = collections.defaultdict(set)
    for number, name in enumerate(sorted(hold, key=lambda text: int(text[len(arguments.prefix):])), 1):
        if number % 1000 == 0:
            progress(f"{number} of {len(hold)} hold cells traced")
        reached = ends(name)
        if not reached:
            sys.exit(f"hold_causes: the chain through {name} drives no pin")
        timed = []
        for load in reached:
            if load[0] == "port":
                timed.append(("output", load))
            elif sequential(load[0]):
                cell, pin = cell_of(load[0]), base(load[1])
                if cell.startswith("fakeram") and pin in ("wd_in", "addr_in", "ce_in", "we_in"):
                    timed.append(("sram_enable" if pin in ("ce_in", "we_in") else "sram_" + pin, load))
                elif pin == "SE" and cell.startswith(("SDF", "ICG")):
                    timed.append(("SE", load))
                elif load[0].startswith("spare_"):
                    timed.append(("spare", load))
                elif cell.startswith(("SDF", "DFF")) and pin in ("D", "SI"):
                    timed.append((pin, load))
                elif cell.startswith("ICG") and pin == "ENA":
                    # An SRAM's gate shares its enable net with the macro's chip enable
                    timed.append(("sram_enable" if ".u_clock_gate." in load[0] else "gate_enable", load))
                else:
                    sys.exit(f"hold_causes: {name} ends at {load[0]}/{load[1]} ({cell}), which has no row")
        kinds = {kind for kind, _ in timed}
        if not timed:
            row = "logic"
        elif kinds == {"D", "SI"}:
            row = "d_and_si"
        elif len(kinds) > 1:
            sys.exit(f"hold_causes: {name} ends at pins of {len(kinds)} rows: {sorted(kinds)}")
        elif kinds == {"SI"}:
            source = launch(name)
            if source[0] == "port":
                row = "si_port"
            elif not cell_of(source[0]).startswith(("SDF", "DFF")):
                sys.exit(f"hold_causes: the scan chain through {name} starts at {source[0]}/{source[1]}")
            else:
                leaf = instances[source[0]][1]["CLK"]
                same = all(instances[load[0]][1]["CLK"] == leaf for _, load in timed)
                row = "si_same_leaf" if same else "si_other_leaf"
        elif kinds == {"D"}:
            row = "d_port" if launch(name)[0] == "port" else "d_logic"
        else:
            row = kinds.pop()
        counts[row] += 1
        if cell_of(name).startswith("HB"):
            delay[row] += 1
        pins[row].update(timed_load for _, timed_load in timed)

    # Print the table
    total = sum(counts.values())
    progress(f"{total} hold cells in {len(ROWS)} rows, {sum(delay.values())} of them delay cells")
    width = max(len(label) for _, label in ROWS)
    border = f"{'=' * width}  {'=' * 9}  {'=' * 10}  {'=' * 11}"
    print(border)
    print(f"{'End pin':<{width}}  {'End pins':<9}  {'Hold cells':<10}  {'Delay cells'}")
    print(border)
    for row, label in ROWS:
        print(f"{label:<{width}}  {len(pins[row]):<9,}  {counts[row]:<10,}  {delay[row]:,}")
    every_pin = set().union(*pins.values())
    print(f"{'Total':<{width}}  {len(every_pin):<9,}  {total:<10,}  {sum(delay.values()):,}")
    print(border)

    if arguments.expect is not None and total != arguments.expect:
        sys.exit(f"hold_causes: {total} hold cells counted, {arguments.expect} expected")


if __name__ == "__main__":
    main()

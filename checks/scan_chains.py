#!/usr/bin/env python3
# Scan chain tracing

import argparse
import re
import sys
from collections import defaultdict

from cell_models import parse_groups, read_text


def cell_pins(libs):
    """Pin directions and one-input functions of every cell."""
    directions = {}
    passes = {}
    for path in libs:
        for top in parse_groups(read_text(path)).groups:
            for cell in top.find("cell"):
                pins = {}
                inputs = []
                function = None
                for pin in cell.find("pin"):
                    direction = pin.attributes.get("direction")
                    if direction not in ("input", "output"):
                        continue
                    pins[pin.args] = direction
                    if direction == "input":
                        inputs.append(pin.args)
                    elif "function" in pin.attributes:
                        function = (pin.args, pin.attributes["function"].replace(" ", ""))
                for bus in cell.find("bus"):
                    pins[bus.args] = bus.attributes.get("direction")
                directions[cell.args] = pins
                if len(inputs) == 1 and function:
                    output, text = function
                    source = inputs[0]
                    if text.strip("()") == source:
                        passes[cell.args] = (source, output, False)
                    elif text.strip("()") in (f"!{source}", f"{source}'"):
                        passes[cell.args] = (source, output, True)
    return directions, passes


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


def bits(expression, ranges):
    """Expand a connection into single-bit net names, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part, ranges))
        return result
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression):
        width, value = expression.split("'")
        return [f"1'b{char}" for char in bin(int(value[1:], 16 if value[0] in "hH" else 2))[2:].zfill(int(width))]
    if expression in ranges:
        high, low = ranges[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"scan_chains: module {top} not found in {path}")
    body = match.group(1)
    statements = re.findall(r"(?:\\\S+\s|[^;])+;", body)

    ranges = {}
    ports = {}
    aliases = []
    instances = []
    for statement in statements[1:]:
        statement = statement.strip().rstrip(";").strip()
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in split_top(names):
                name = name.strip()
                if high is not None:
                    ranges[name] = (int(high), int(low))
                if kind != "wire":
                    ports[name] = kind
            continue
        assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if assignment:
            aliases.append(assignment.groups())
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise SystemExit(f"scan_chains: cannot read statement {statement[:80]!r}")
        master, name, connections = instance.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            pins[connection.group(1)] = connection.group(2).strip()
        instances.append((master, name.lstrip("\\"), pins))

    # Join the two sides of every assign into one net
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        for lbit, rbit in zip(bits(left, ranges), bits(right, ranges)):
            parent[root(lbit)] = root(rbit)
    return ranges, ports, instances, root


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock port of each chain, as CHAIN=PORT or PORT")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chain table")
    options = parser.parse_args()

    print(f"Reading cell pins from {len(options.libs)} Liberty files")
    directions, passes = cell_pins(options.libs)
    print(f"Reading {options.netlist}")
    ranges, ports, instances, root = read_netlist(options.netlist, options.top)
    print(f"{len(instances)} instances")

    # Connect pins to nets
    loads = defaultdict(list)
    driver = {}
    scan_flops = []
    for master, name, pins in instances:
        if master not in directions:
            if not pins:
                continue
            raise SystemExit(f"scan_chains: {name} is a {master}, which no Liberty file holds")
        for pin, expression in pins.items():
            if not expression:
                continue
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"scan_chains: {master} has no pin {pin}")
            nets = [root(bit) for bit in bits(expression, ranges)]
            for index, net in enumerate(nets):
                if direction == "input":
                    loads[net].append((name, pin, index))
                else:
                    if net in driver:
                        raise SystemExit(f"scan_chains: net {net} has two drivers")
                    driver[net] = (name, pin)
        if {"SI", "SE", "QN"} <= set(directions[master]):
            scan_flops.append(name)
    by_name = {name: (master, pins) for master, name, pins in instances}
    print(f"{len(scan_flops)} scan flip-flops")

    def net_of(name, pin):
        return root(bits(by_name[name][1][pin], ranges)[0])

    out_nets = {root(f"scan_out[{index}]"): index for index in range(options.chains)}

    def follow(net):
        """Scan inputs and ports reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            current, inverters, buffers = pending.pop()
            if current in out_nets:
                found.append(("port", current, inverters, buffers))
            for name, pin, _ in loads.get(current, []):
                master = by_name[name][0]
                if pin == "SI":
                    found.append(("flop", name, inverters, buffers))
                elif master in passes and passes[master][0] == pin:
                    _, output, inverting = passes[master]
                    pending.append((net_of(name, output), inverters + inverting, buffers + 1))
        return found

    # Walk each chain from its input port
    seen = set()
    table = []
    faults = []
    for chain in range(options.chains):
        net = root(f"scan_in[{chain}]")
        members = []
        inverters = 0
        buffers = 0
        while True:
            reached = follow(net)
            flops = [item for item in reached if item[0] == "flop"]
            outputs = [item for item in reached if item[0] == "port"]
            if len(flops) + len(outputs) != 1:
                names = ", ".join(item[1] for item in reached) or "nothing"
                faults.append(f"chain {chain} breaks after {len(members)} flip-flops: net {net} reaches {names}")
                break
            kind, name, inverted, buffered = reached[0]
            inverters += inverted
            buffers += buffered
            if kind == "port":
                if out_nets[name] != chain:
                    faults.append(f"chain {chain} ends at scan_out[{out_nets[name]}]")
                break
            if name in seen:
                faults.append(f"chain {chain} meets {name} a second time")
                break
            seen.add(name)
            members.append(name)
            net = net_of(name, "QN")
        table.append((chain, len(members), inverters, buffers, members))

    # Clock port of every flip-flop, back through the tree and its clock gates
    def clock_port(net):
        for _ in range(1000):
            if net in ports:
                return net
            if re.fullmatch(r"\w+\[\d+\]", net) and net.split("[")[0] in ports:
                return net
            if net not in driver:
                return None
            name, pin = driver[net]
            master = by_name[name][0]
            if master in passes:
                net = net_of(name, passes[master][0])
            elif "GCLK" in directions[master] and pin == "GCLK":
                net = net_of(name, "CLK")
            else:
                return None
        return None

    wanted = {}
    for item in options.clocks:
        if "=" in item:
            chain, port = item.split("=")
            wanted[int(chain)] = port
        else:
            wanted.setdefault(-1, item)
    for chain, length, inverters, buffers, members in table:
        port = wanted.get(chain, wanted.get(-1))
        clocks = defaultdict(int)
        for name in members:
            clocks[clock_port(net_of(name, "CLK"))] += 1
        foreign = {clock: count for clock, count in clocks.items() if clock != port}
        if foreign:
            faults.append(f"chain {chain} holds flip-flops clocked from {dict(foreign)}, expected {port}")
        inverted = (length + inverters) % 2
        print(f"Chain {chain}: {length} flip-flops on {port}, {inverters} inverters and {buffers - inverters} buffers between them, "
              f"output {'inverted' if inverted else 'true'}")
    missing = set(scan_flops) - seen
    if missing:
        faults.append(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(f"scan_chains: {len(faults)} faults in the stitched netlist")

    # Chain table for the testbench
    with open(options.include, "w") as handle:
        lengths = ", ".join(str(length) for _, length, _, _, _ in table)
        inversions = ", ".join(str((length + inverters) % 2) for _, length, inverters, _, _ in table)
        handle.write(f"localparam int CHAINS = {options.chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n")
    total = sum(length for _, length, _, _, _ in table)
    print(f"All {total} scan flip-flops on {options.chains} chains, table in {options.include}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Simulation models from Liberty

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text):
    """Read nested groups and attributes. Some of the kit's files end an attribute at the line's end."""
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|\n)'
                       r'|([A-Za-z_][\w.]*)\s*\(([^)]*)\)[ \t]*;?|(\}))')
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise SystemExit(f"cell_models: cannot read Liberty at line {line}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(7):
            stack.pop()
            if not stack:
                raise SystemExit("cell_models: unbalanced braces in Liberty")
    if len(stack) != 1:
        raise SystemExit("cell_models: Liberty ends inside a group")
    return root


def expression(text):
    """Translate a Liberty function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    rest = re.sub(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()\s]", "", text)
    if rest:
        raise SystemExit(f"cell_models: cannot translate function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit(f"cell_models: unbalanced function {text!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = disjunction()
    if position != len(tokens):
        raise SystemExit(f"cell_models: trailing text in function {text!r}")
    return result


def preset_value(code):
    return {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}.get(code, "1'bx")


def storage(cell, lines):
    """Write the state of a flip-flop, latch or clock gate."""
    for flop in cell.find("ff"):
        state, complement = [name.strip() for name in flop.args.split(",")]
        attributes = flop.attributes
        clocked = expression(attributes["clocked_on"])
        following = expression(attributes["next_state"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement};")
        lines.append(f"  wire clocked = {clocked};")
        events = ["posedge clocked"]
        clear = preset = None
        if "clear" in attributes:
            clear = expression(attributes["clear"])
            lines.append(f"  wire clear = {clear};")
            events.append("posedge clear")
        if "preset" in attributes:
            preset = expression(attributes["preset"])
            lines.append(f"  wire preset = {preset};")
            events.append("posedge preset")
        lines.append(f"  always @({' or '.join(events)})")
        branch = "    "
        if clear and preset:
            both = preset_value(attributes.get("clear_preset_var1", "X")) or "1'bx"
            lines.append(f"    if (clear && preset) {state} <= {both};")
            branch = "    else "
        if clear:
            lines.append(f"{branch}if (clear) {state} <= 1'b0;")
            branch = "    else "
        if preset:
            lines.append(f"{branch}if (preset) {state} <= 1'b1;")
            branch = "    else "
        lines.append(f"{branch}{state} <= {following};")
        if clear and preset:
            second = preset_value(attributes.get("clear_preset_var2", "X")) or "1'bx"
            lines.append(f"  assign {complement} = (clear && preset) ? {second} : ~{state};")
        else:
            lines.append(f"  assign {complement} = ~{state};")
        return True

    for latch in cell.find("latch"):
        state, complement = [name.strip() for name in latch.args.split(",")]
        attributes = latch.attributes
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append(f"  wire enable = {expression(attributes['enable'])};")
        lines.append(f"  wire data = {expression(attributes['data_in'])};")
        lines.append("  always @(enable or data)")
        lines.append(f"    if (enable) {state} = data;")
        return True

    kind = cell.attributes.get("clock_gating_integrated_cell", "")
    if kind:
        # Only the precontrol latch with a rising clock is used in this kit.
        if kind != "latch_posedge_precontrol":
            raise SystemExit(f"cell_models: {cell.args} is a {kind} clock gate, which has no model")
        roles = {}
        for pin in cell.find("pin"):
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if pin.attributes.get(role) == "true":
                    roles[role] = pin.args
        if len(roles) != 3:
            raise SystemExit(f"cell_models: {cell.args} lacks a clock, enable or test pin")
        state = cell.find("statetable")[0].args.split(",")[-1].strip().strip('"')
        clock = roles["clock_gate_clock_pin"]
        lines.append(f"  reg {state};")
        lines.append(f"  always @({clock} or {roles['clock_gate_enable_pin']} or {roles['clock_gate_test_pin']})")
        lines.append(f"    if (!{clock}) {state} = {roles['clock_gate_enable_pin']} | {roles['clock_gate_test_pin']};")
        return True
    return False


def module(cell):
    name = cell.args
    pins = [pin for pin in cell.find("pin") if pin.attributes.get("direction") in ("input", "output")]
    for bus in cell.find("bus"):
        raise SystemExit(f"cell_models: {name} has a bus, which has no model")
    ports = []
    for pin in pins:
        ports.append(f"{pin.attributes['direction']} {pin.args}")
    lines = [f"module {name} ({', '.join(ports)});"]
    stateful = storage(cell, lines)
    for pin in pins:
        if pin.attributes["direction"] != "output":
            continue
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if function is None:
            raise SystemExit(f"cell_models: output {name}/{pin.args} has no function")
        lines.append(f"  assign {pin.args} = {expression(function)};")
    lines.append("endmodule")
    return lines, stateful


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells in Liberty files")
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF, for the cells that have no Liberty view")
    parser.add_argument("libs", nargs="+")
    options = parser.parse_args()

    written = {}
    for path in options.libs:
        print(f"Reading {path}")
        library = parse_groups(read_text(path))
        for top in library.groups:
            for cell in top.find("cell"):
                if cell.args in options.skip or cell.args in written:
                    continue
                written[cell.args] = module(cell)

    # Physical cells without a Liberty view get an empty model, if they have no signal pin
    empty = 0
    for path in options.lef:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if name in written or name in options.skip:
                continue
            uses = re.findall(r"USE\s+(\w+)\s*;", body)
            signals = [use for use in uses if use not in ("POWER", "GROUND")]
            if "PIN" in body and signals:
                continue
            written[name] = ([f"module {name} ();", "endmodule"], False)
            empty += 1
    if options.lef:
        print(f"{empty} physical cells without a Liberty view modelled as empty")

    sequential = sum(1 for _, stateful in written.values() if stateful)
    with open(options.output, "w") as handle:
        handle.write("// Cell models from the kit's Liberty\n`timescale 1ns/1ps\n\n")
        for name in sorted(written):
            handle.write("\n".join(written[name][0]) + "\n\n")
    print(f"Wrote {len(written)} cell models ({sequential} with state) to {options.output}")
    if not written:
        sys.exit("cell_models: no cell found")


if __name__ == "__main__":
    main()

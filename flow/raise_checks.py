#!/usr/bin/env python3
"""Raise a timing view's port checks to the timer's figures."""
import argparse
import csv
import math
import re
import sys

ROLES = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}


def fail(message):
    sys.exit(f"raise_checks: {message}")


def read_checks(path):
    """Return {(port, role, clock, edge): ps} for the setup and hold rows of a port arc table."""
    try:
        with open(path) as text:
            rows = list(csv.DictReader(text, delimiter="\t"))
    except OSError as error:
        fail(str(error))
    checks = {}
    for number, row in enumerate(rows, 2):
        try:
            if row["role"] in ("setup", "hold"):
                checks[(row["port"], row["role"], row["clock"], row["edge"])] = float(row["ps"])
        except (KeyError, TypeError, ValueError):
            fail(f"line {number} of {path} not understood")
    if not checks:
        fail(f"no setup or hold rows in {path}")
    return checks


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def read_templates(lines):
    """Return the variables and index values of every lookup table template, by name."""
    templates = {}
    name = None
    for line in lines:
        start = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if start:
            name = start.group(1)
            templates[name] = {"variables": [], "indices": []}
            continue
        if name is None:
            continue
        variable = re.match(r"\s*variable_\d : (\w+);", line)
        if variable:
            templates[name]["variables"].append(variable.group(1))
        index = re.match(r'\s*index_\d\("([^"]*)"\);', line)
        if index:
            templates[name]["indices"].append(numbers(index.group(1)))
        if line.strip() == "}":
            name = None
    return templates


def interpolate(points, values, at):
    """Return values at a point of one axis, linear between points and held at the ends."""
    if len(points) == 1 or at <= points[0]:
        return values[0]
    for number in range(1, len(points)):
        if at <= points[number]:
            share = (at - points[number - 1]) / (points[number] - points[number - 1])
            return values[number - 1] + share * (values[number] - values[number - 1])
    return values[-1]


def table_at(template, rows, slew):
    """Return a table's value with the clock and the data pin both at one slew."""
    variables, indices = template["variables"], template["indices"]
    if len(variables) == 1:
        return interpolate(indices[0], rows[0], slew)
    if variables != ["related_pin_transition", "constrained_pin_transition"]:
        fail(f"check table with variables {variables} not understood")
    return interpolate(indices[0], [interpolate(indices[1], row, slew) for row in rows], slew)


def format_rows(indent, rows):
    """Return a values attribute written as the timer writes it, one row a line."""
    def number(value):
        text = f"{value:.4f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text
    quoted = ['"' + ",".join(number(value) for value in row) + '"' for row in rows]
    return indent + "values(" + (",\\\n" + indent).join(quoted) + ");\n"


def raise_checks(args):
    measured = {}
    for entry in args.checks:
        slew, _, path = entry.partition("=")
        measured[float(slew)] = read_checks(path)
    with open(args.model) as text:
        lines = text.readlines()
    templates = read_templates(lines)

    # Walk the port pins' check tables, lifting any that fall short of the timer
    output = []
    pin = related = role = None
    found = set()
    raised = []
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        start = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if start:
            pin = start.group(1)
        if start or re.match(r"\s*timing\(\)", line):
            related = role = None
        related_pin = re.match(r'\s*related_pin : "([^"]+)";', line)
        if related_pin:
            related = related_pin.group(1)
        timing_type = re.match(r"\s*timing_type : (\w+);", line)
        if timing_type:
            role = ROLES.get(timing_type.group(1))
        table = re.match(r"\s*(rise_constraint|fall_constraint)\((\w+)\)", line)
        output.append(line)
        if not table or role is None:
            continue

        # Read the values, which run from values( to the closing );
        block = []
        while number < len(lines):
            block.append(lines[number])
            number += 1
            if ");" in block[-1]:
                break
        text = "".join(block)
        values = re.search(r"values\((.*)\);", text, re.S)
        if not values or table.group(2) not in templates or re.search(r"index_\d", text):
            fail(f"table of {pin} against {related} not understood")
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
        key = (pin, role, related, TABLES[table.group(1)])
        found.add(key)
        short = {slew: checks[key] - table_at(templates[table.group(2)], rows, slew)
                 for slew, checks in measured.items() if key in checks}
        shortfall = max(short.values(), default=0.0)
        if shortfall > args.noise:
            step = math.ceil(round(shortfall / args.resolution, 6)) * args.resolution
            rows = [[round(value + step, 4) for value in row] for row in rows]
            at = ", ".join(f"{value:.2f} at {slew:g} ps" for slew, value in short.items())
            raised.append(f"Raised {role} of {pin} against {related}, {key[3]}, by {step:.2f} ps (short by {at})")
            indent = re.match(r"\s*", block[0]).group(0)
            block = [format_rows(indent, rows)]
        output.extend(block)

    # Every check that the timer finds must stand in the model
    lost = sorted(set().union(*measured.values()) - found)
    for key in lost:
        print(f"raise_checks: the model has no {key[1]} arc of {key[0]} against {key[2]}, {key[3]}")
    if lost:
        return 1
    with open(args.output, "w") as out:
        out.write(f"/* Timer's model with {len(raised)} port checks raised to the timer's own figures "
                  f"by flow/raise_checks.py */\n")
        out.writelines(output)
    for line in raised:
        print(line)
    print(f"Raised {len(raised)} of {len(found)} port checks to the timer's figures, wrote {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty written by the timer")
    parser.add_argument("--checks", nargs="+", required=True, help="SLEW=TABLE, the timer's port checks")
    parser.add_argument("--resolution", type=float, default=0.01, help="step of the written values, in ps")
    # The model keeps the delay of each input's wire to its port buffer at zero slew, about ln 2 of its Elmore
    # delay, while the timer's late delay grows to the whole Elmore delay at a ramp. On wires of 3 um or less
    # that leaves setup up to 0.04 ps short at raised slews, so shortfalls up to this many ps are left.
    parser.add_argument("--noise", type=float, default=0.05, help="shortfall left as it is, in ps")
    parser.add_argument("--output", required=True)
    return raise_checks(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hand-off view checks."""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

DEF_SCALE = 1000.0


def write_wrapper(netlist, top, output):
    """Write a top level that holds the block alone, with every port wired through."""
    header = []
    with open(netlist) as text:
        for line in text:
            if line.lstrip().startswith(("wire", "assign")) or re.match(r"\s*\S+\s+\S+\s*\(", line) and header:
                break
            header.append(line)
    module = re.search(r"module\s+(\S+)\s*\(", "".join(header))
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", "".join(header), re.M)
    if not module or not declarations:
        sys.exit(f"check_handoff: no module header in {netlist}")
    names = [name for _, _, name in declarations]
    with open(output, "w") as out:
        out.write(f"// Top level that holds {module.group(1)} alone, written by flow/check_handoff.py\n")
        out.write(f"module {top} ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {module.group(1)} u_block (\n    {connections}\n  );\nendmodule\n")
    print(f"Wrote {output} with {len(names)} ports of {module.group(1)}")


def read_def(path):
    """Return the die box and every pin of a DEF, with its direction, use, layer and box in um."""
    with open(path) as text:
        content = text.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", content, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", content, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"check_handoff: no units, die area or pins in {path}")
    scale = float(units.group(1))
    pins = {}
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        name = re.search(r"^\s*- (\S+) \+ NET", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not (name and direction and use and place and shapes):
            sys.exit(f"check_handoff: pin entry not understood in {path}: {entry.strip()[:80]}")
        if place.group(3) != "N":
            sys.exit(f"check_handoff: pin {name.group(1)} has orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = sorted((layer, round((x + int(x0)) / scale, 4), round((y + int(y0)) / scale, 4),
                        round((x + int(x1)) / scale, 4), round((y + int(y1)) / scale, 4))
                       for layer, x0, y0, x1, y1 in shapes)
        pins[name.group(1)] = {"direction": direction.group(1), "use": use.group(1), "boxes": boxes}
    box = tuple(int(value) / scale for value in die.groups())
    return box, pins


def read_lef(path):
    """Return the size, pins and obstructed layers of the one macro in a LEF abstract."""
    with open(path) as text:
        lines = [line.strip() for line in text]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        sys.exit(f"check_handoff: {path} holds {len(macros)} macros, not one")
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructed = set()
    pin = None
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.rstrip(" ;").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "boxes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in pins:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructed.add(layer)
        elif words[0] == "RECT" and pin is not None:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pin["boxes"].append((layer, round(x0 + origin[0], 4), round(y0 + origin[1], 4),
                                 round(x1 + origin[0], 4), round(y1 + origin[1], 4)))
    if size is None:
        sys.exit(f"check_handoff: no SIZE in {path}")
    for value in pins.values():
        value["boxes"].sort()
    return size, pins, obstructed


def edge_of(box, width, height):
    """Name the die edge that a pin box touches."""
    layer, x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                         ("north", y1 >= height)) if touches]
    return edges[0] if len(edges) == 1 else None


def check_lef(args):
    """Compare the abstract's outline, pins, layers and edges with the final DEF."""
    die, def_pins = read_def(args.def_file)
    size, lef_pins, obstructed = read_lef(args.lef)
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"Outline: DEF {width:.3f} x {height:.3f} um, LEF {size[0]:.3f} x {size[1]:.3f} um")
    if die[:2] != (0.0, 0.0) or abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        faults.append("outline differs")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the LEF but not in the DEF")
    edges = defaultdict(lambda: defaultdict(int))
    for name in sorted(set(def_pins) & set(lef_pins)):
        placed, abstract = def_pins[name], lef_pins[name]
        if placed["direction"] != abstract["direction"] or placed["use"] != abstract["use"]:
            faults.append(f"{name}: {abstract['direction']} {abstract['use']} in the LEF, "
                          f"{placed['direction']} {placed['use']} in the DEF")
        if placed["boxes"] != abstract["boxes"]:
            faults.append(f"{name}: shapes differ, LEF {abstract['boxes'][:2]} DEF {placed['boxes'][:2]}")
            continue
        if placed["use"] in ("POWER", "GROUND"):
            layers = {box[0] for box in abstract["boxes"]}
            if layers != {args.supply_layer}:
                faults.append(f"{name}: supply pin on {sorted(layers)}, not {args.supply_layer}")
            edges["supply"][args.supply_layer] += 1
            continue
        sides = {edge_of(box, width, height) for box in abstract["boxes"]}
        if None in sides or len(sides) != 1:
            faults.append(f"{name}: not on one die edge")
            continue
        edges[sides.pop()][abstract["boxes"][0][0]] += 1
    missing = sorted(set(args.routed_layers) - obstructed)
    if missing:
        faults.append(f"no obstruction on {' '.join(missing)}")
    print(f"Pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the LEF")
    print("Edge    Pins by layer")
    for edge in ("north", "south", "east", "west", "supply"):
        layers = edges.get(edge, {})
        print(f"{edge:7} {' '.join(f'{layer}:{count}' for layer, count in sorted(layers.items())) or '-'}")
    print(f"Obstructed layers: {' '.join(sorted(obstructed))}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"LEF check failed: {len(faults)} faults")
        return 1
    print("LEF check passed: outline, pins, layers and edges equal the DEF's")
    return 0


def read_abstract(path):
    """Return the one macro of a LEF abstract with every coordinate in database units, reading each line."""
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        sys.exit(f"check_handoff: {error}")
    scale = None
    macro = None
    pin = None
    port = False
    obstruction = False
    layer = None
    nesting = []

    def fail(number, reason):
        sys.exit(f"check_handoff: {path} line {number}: {reason}: {lines[number - 1].strip()[:80]}")

    def to_grid(number, value):
        if scale is None:
            fail(number, "coordinate before DATABASE MICRONS")
        units = float(value) * scale
        if abs(units - round(units)) > 1e-6:
            fail(number, f"{value} is off the {1000 / scale:g} nm grid")
        return round(units)

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        statement = words[-1] == ";"
        if statement:
            words = words[:-1]

        # Header and units
        if not nesting and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and statement:
            continue
        if not nesting and words == ["UNITS"]:
            nesting.append("UNITS")
            continue
        if nesting == ["UNITS"] and keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS" and statement:
            scale = float(words[2])
            continue
        if nesting == ["UNITS"] and words == ["END", "UNITS"]:
            nesting.pop()
            continue

        # Macro statements
        if not nesting and keyword == "MACRO" and len(words) == 2:
            if macro is not None:
                fail(number, "a second macro")
            macro = {"name": words[1], "class": None, "size": None, "origin": (0, 0), "foreign": None,
                     "symmetry": None, "pins": {}, "obstructions": defaultdict(list)}
            nesting.append("MACRO")
            continue
        if nesting == ["MACRO"] and statement and keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
            continue
        if nesting == ["MACRO"] and statement and keyword == "FOREIGN":
            macro["foreign"] = " ".join(words[1:])
            continue
        if nesting == ["MACRO"] and statement and keyword == "SYMMETRY":
            macro["symmetry"] = " ".join(sorted(words[1:]))
            continue
        if nesting == ["MACRO"] and statement and keyword == "ORIGIN" and len(words) == 3:
            macro["origin"] = (to_grid(number, words[1]), to_grid(number, words[2]))
            continue
        if nesting == ["MACRO"] and statement and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (to_grid(number, words[1]), to_grid(number, words[3]))
            continue
        if nesting == ["MACRO"] and keyword == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                fail(number, "pin given twice")
            pin = {"name": words[1], "direction": None, "use": None, "shape": None, "boxes": []}
            macro["pins"][words[1]] = pin
            nesting.append("PIN")
            continue
        if nesting == ["MACRO"] and words == ["OBS"]:
            nesting.append("OBS")
            layer = None
            continue
        if nesting == ["MACRO"] and words == ["END", macro["name"]]:
            nesting.pop()
            continue

        # Pin statements
        if nesting == ["MACRO", "PIN"] and statement and keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[keyword.lower()] = words[1]
            continue
        if nesting == ["MACRO", "PIN"] and words == ["PORT"]:
            nesting.append("PORT")
            layer = None
            continue
        if nesting == ["MACRO", "PIN"] and words == ["END", pin["name"]]:
            nesting.pop()
            pin = None
            continue

        # Shapes of a port or of the obstructions
        if nesting[-1:] in (["PORT"], ["OBS"]) and statement and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
            continue
        if nesting[-1:] in (["PORT"], ["OBS"]) and statement and keyword == "RECT" and len(words) == 5:
            if layer is None:
                fail(number, "RECT before LAYER")
            x0, y0, x1, y1 = (to_grid(number, value) for value in words[1:])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if nesting[-1] == "PORT":
                pin["boxes"].append((layer, *box))
            else:
                macro["obstructions"][layer].append(box)
            continue
        if nesting[-1:] in (["PORT"], ["OBS"]) and words == ["END"]:
            nesting.pop()
            continue

        if not nesting and words == ["END", "LIBRARY"]:
            nesting.append("LIBRARY")
            continue
        fail(number, "statement not understood")

    if nesting != ["LIBRARY"]:
        sys.exit(f"check_handoff: {path} ends before END LIBRARY")
    if macro is None or macro["size"] is None or macro["class"] is None:
        sys.exit(f"check_handoff: {path} holds no macro with a CLASS and a SIZE")
    for value in macro["pins"].values():
        value["boxes"].sort()
    for boxes in macro["obstructions"].values():
        boxes.sort()
    macro["scale"] = scale
    return macro


def dropin_edge(box, size):
    """Name the edges of a macro that a pin box touches."""
    _, x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= size[0]), ("south", y0 <= 0),
                                         ("north", y1 >= size[1])) if touches]
    return "/".join(edges) or "inside"


def in_microns(box, scale, size):
    """Print a pin box in um with the edge that it lies on."""
    layer, *corners = box
    edge = dropin_edge(box, size)
    place = "inside the outline" if edge == "inside" else f"on the {edge} edge"
    return f"{layer} ({' '.join(f'{value / scale:g}' for value in corners)}) {place}"


def check_dropin(args):
    """Compare an abstract with the reference that it must replace: outline, class, pins, shapes and obstructions."""
    if not os.path.isfile(args.reference):
        print(f"FAULT no reference abstract {args.reference}")
        print("Drop-in check failed: the reference abstract is missing")
        return 1
    reference = read_abstract(args.reference)
    abstract = read_abstract(args.lef)
    scale = reference["scale"]
    faults = []
    print(f"Reference: {args.reference}")
    print(f"Abstract:  {args.lef}")

    # Compare the macro's own statements
    if abstract["scale"] != scale:
        faults.append(f"database units {abstract['scale']:g} per um, reference {scale:g}")
    for key, label in (("name", "macro"), ("class", "CLASS"), ("foreign", "FOREIGN"), ("symmetry", "SYMMETRY")):
        if abstract[key] != reference[key]:
            faults.append(f"{label} {abstract[key]}, reference {reference[key]}")
    for key, label in (("size", "SIZE"), ("origin", "ORIGIN")):
        if abstract[key] != reference[key]:
            faults.append(f"{label} {abstract[key][0] / scale:g} by {abstract[key][1] / scale:g} um, "
                          f"reference {reference[key][0] / scale:g} by {reference[key][1] / scale:g} um")
    print(f"Outline: {abstract['size'][0] / scale:g} by {abstract['size'][1] / scale:g} um, "
          f"reference {reference['size'][0] / scale:g} by {reference['size'][1] / scale:g} um")

    # Compare every pin
    pins, reference_pins = abstract["pins"], reference["pins"]
    print(f"Pins: {len(pins)}, reference {len(reference_pins)}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name}: missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name}: not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        pin, wanted = pins[name], reference_pins[name]
        for key in ("direction", "use", "shape"):
            if pin[key] != wanted[key]:
                faults.append(f"pin {name}: {key.upper()} {pin[key]}, reference {wanted[key]}")
        for box in sorted(set(wanted["boxes"]) - set(pin["boxes"])):
            faults.append(f"pin {name}: no {in_microns(box, scale, reference['size'])}")
        for box in sorted(set(pin["boxes"]) - set(wanted["boxes"])):
            faults.append(f"pin {name}: extra {in_microns(box, scale, abstract['size'])}")
        if len(pin["boxes"]) != len(wanted["boxes"]) and set(pin["boxes"]) == set(wanted["boxes"]):
            faults.append(f"pin {name}: {len(pin['boxes'])} rectangles, reference {len(wanted['boxes'])}")

    # Compare the obstructions layer by layer
    layers, reference_layers = set(abstract["obstructions"]), set(reference["obstructions"])
    print(f"Obstructed layers: {' '.join(sorted(layers))}")
    for layer in sorted(reference_layers - layers):
        faults.append(f"OBS: layer {layer} missing")
    for layer in sorted(layers - reference_layers):
        faults.append(f"OBS: layer {layer} not in the reference")
    for layer in sorted(layers & reference_layers):
        if abstract["obstructions"][layer] != reference["obstructions"][layer]:
            faults.append(f"OBS: layer {layer} has {len(abstract['obstructions'][layer])} rectangles that differ "
                          f"from the reference's {len(reference['obstructions'][layer])}")

    # Count the pins by edge and layer, as the top's floorplan sees them
    edges = defaultdict(lambda: defaultdict(int))
    for pin in pins.values():
        for box in pin["boxes"][:1]:
            edge = "supply" if pin["use"] in ("POWER", "GROUND") else dropin_edge(box, abstract["size"])
            edges[edge][box[0]] += 1
    print("Edge    Pins by layer")
    for edge, layers_of_edge in sorted(edges.items()):
        print(f"{edge:7} {' '.join(f'{layer}:{count}' for layer, count in sorted(layers_of_edge.items()))}")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"Drop-in check failed: {len(faults)} differences from the reference")
        return 1
    print(f"Drop-in check passed: outline, class, {len(pins)} pins with their shapes, and obstructions "
          "equal the reference's")
    return 0


def check_period(args):
    """Compare a clock's period in a written SDC with the period of the grade."""
    try:
        with open(args.sdc) as text:
            content = text.read()
    except OSError as error:
        print(f"FAULT {error}")
        print("Period check failed: no constraints")
        return 1
    periods = re.findall(rf"^create_clock -name {re.escape(args.clock)} -period (\S+) ", content, re.M)
    if len(periods) != 1:
        print(f"FAULT {len(periods)} definitions of clock {args.clock} in {args.sdc}, not one")
        print("Period check failed")
        return 1
    period = float(periods[0])
    print(f"Clock {args.clock} in {args.sdc}: {period:g} ps, grade {args.period:g} ps")
    if abs(period - args.period) > 1e-3:
        print(f"FAULT clock {args.clock} has period {period:g} ps, not {args.period:g} ps")
        print("Period check failed")
        return 1
    print("Period check passed")
    return 0


def read_arcs(path):
    """Return {(port, role, clock, edge): ps} from a table of write_port_arcs."""
    try:
        with open(path) as text:
            rows = list(csv.DictReader(text, delimiter="\t"))
    except OSError as error:
        sys.exit(f"check_handoff: {error}")
    arcs = {}
    for number, row in enumerate(rows, 2):
        try:
            key = (row["port"], row["role"], row["clock"], row["edge"])
            arcs[key] = float(row["ps"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"check_handoff: line {number} of {path} not understood")
    if not arcs:
        sys.exit(f"check_handoff: no arcs in {path}")
    return arcs


def group_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def compare_arcs(args):
    """Compare each view's port arcs, read at a top, with the flat block's at the same mode and corner."""
    faults = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            flat = read_arcs(f"{args.folder}/flat_{mode}_{corner}.tsv")
            view = read_arcs(f"{args.folder}/view_{mode}_{corner}.tsv")
            for key in sorted(set(flat) - set(view)):
                faults.append(f"{mode} {corner} {' '.join(key)}: lost in the view")
            for key in sorted(set(view) - set(flat)):
                faults.append(f"{mode} {corner} {' '.join(key)}: in the view but not in the flat block")
            for key in sorted(set(flat) & set(view)):
                difference = view[key] - flat[key]
                rows.append((mode, corner, *key, flat[key], view[key], difference))
                if abs(difference) > args.tolerance:
                    faults.append(f"{mode} {corner} {' '.join(key)}: view {view[key]:.2f} ps, "
                                  f"flat {flat[key]:.2f} ps, difference {difference:+.2f} ps")
    with open(args.table, "w") as out:
        out.write("mode\tcorner\tport\trole\tclock\tedge\tflat_ps\tview_ps\tdifference_ps\n")
        for row in rows:
            out.write("\t".join(f"{value:.2f}" if isinstance(value, float) else value for value in row) + "\n")

    # Summarize by mode, corner, role and port group
    groups = defaultdict(list)
    for row in rows:
        groups[(row[0], row[1], row[3], group_of(row[2]))].append(row)
    lines = [f"{'Mode':6} {'Corner':6} {'Role':11} {'Port group':16} {'Arcs':>5} {'Worst flat':>11} "
             f"{'Worst view':>11} {'Largest diff':>13}  Port"]
    for (mode, corner, role, group), members in sorted(groups.items()):
        pick = max if role in ("setup", "hold") or role.startswith("max") else min
        worst_flat = pick(row[6] for row in members)
        worst_view = pick(row[7] for row in members)
        largest = max(members, key=lambda row: abs(row[8]))
        lines.append(f"{mode:6} {corner:6} {role:11} {group:16} {len(members):5} {worst_flat:11.2f} "
                     f"{worst_view:11.2f} {largest[8]:+13.2f}  {largest[2]} {largest[5]}")
    if rows:
        largest = max(rows, key=lambda row: abs(row[8]))
        lines.append(f"Largest difference: {largest[8]:+.2f} ps at {largest[2]} {largest[3]} {largest[4]} "
                     f"{largest[5]}, {largest[0]} {largest[1]} (tolerance {args.tolerance} ps, {len(rows)} arcs)")
    lines += [f"FAULT {fault}" for fault in faults[:200]]
    if len(faults) > 200:
        lines.append(f"... and {len(faults) - 200} more faults")
    lines.append(f"Arc check failed: {len(faults)} faults" if faults else
                 "Arc check passed: every arc of every view is within the tolerance of the flat block")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults or not rows else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a top level holding the block")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    lef = commands.add_parser("lef", help="compare the abstract with the DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--routed-layers", nargs="+", required=True)
    compare = commands.add_parser("compare", help="compare the views' arcs with the flat block's")
    compare.add_argument("--folder", required=True)
    compare.add_argument("--modes", nargs="+", required=True)
    compare.add_argument("--corners", nargs="+", required=True)
    compare.add_argument("--tolerance", type=float, required=True)
    compare.add_argument("--report", required=True)
    compare.add_argument("--table", required=True)
    dropin = commands.add_parser("dropin", help="compare an abstract with the one that it replaces")
    dropin.add_argument("--lef", required=True)
    dropin.add_argument("--reference", required=True)
    period = commands.add_parser("period", help="compare a clock's period in a written SDC with the grade's")
    period.add_argument("--sdc", required=True)
    period.add_argument("--clock", required=True)
    period.add_argument("--period", type=float, required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.output)
        return 0
    if args.command == "lef":
        return check_lef(args)
    if args.command == "dropin":
        return check_dropin(args)
    if args.command == "period":
        return check_period(args)
    return compare_arcs(args)


if __name__ == "__main__":
    sys.exit(main())

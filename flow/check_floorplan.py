#!/usr/bin/env python3
"""Floorplan and scan check of the placed tracker."""
import argparse
import re
import subprocess
import sys

RESULTS = []


def report(name, passed, detail):
    RESULTS.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)


def tcl_variables(*paths):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += "foreach name [lsort [info globals]] { if {![array exists $name]} { puts \"$name\\t[string map {\\n { }} [set $name]]\" } }\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def tcl_list(text):
    return subprocess.run(["tclsh"], input=f"puts [join {{{text}}} \\n]\n", capture_output=True, text=True,
                          check=True).stdout.split()


def read_lef(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"class": None, "size": None, "pins": {}})
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = words[1]
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cell["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin:
                cell["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def macro_pin_rows(paths, layer):
    rows = {}
    for path in paths:
        cell = pin = current = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "USE" and pin:
                if words[1] in ("POWER", "GROUND"):
                    pin = None
            elif words[0] == "LAYER" and pin:
                current = words[1]
            elif words[0] == "RECT" and pin and current == layer:
                rows.setdefault(cell, set()).add((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = current = None
    return rows


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        sys.exit(f"check_floorplan: no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]


def read_def(path, placed):
    text = open(path).read()
    design = {"path": path}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["tracks"] = {layer: (int(start), int(step)) for start, step, layer in
                        re.findall(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M)}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = [(int(x), int(y), int(count), int(step))
                      for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0",
                                                          text, re.M)]
    components = {}
    for statement in section(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         statement)
        if not found:
            unplaced = re.match(r"- (\S+) (\S+)(?: \+ SOURCE \S+)?\s*$", statement)
            if not unplaced:
                sys.exit(f"check_floorplan: unread component in {path}: {statement}")
            if placed:
                sys.exit(f"check_floorplan: unplaced component in {path}: {statement}")
            name, master = unplaced.groups()
            components[name.replace("\\", "")] = {"master": master, "status": None}
            continue
        name, master, status, x, y, orient = found.groups()
        components[name.replace("\\", "")] = {"master": master, "status": status, "x": int(x), "y": int(y),
                                              "orient": orient}
    design["components"] = components
    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            sys.exit(f"check_floorplan: pin {name} is not placed in {path}")
        pins[name] = {"layer": layer.group(1), "x": int(place.group(1)), "y": int(place.group(2))}
    design["pins"] = pins
    nets = {}
    for statement in section(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        nets[name] = [(owner.replace("\\", ""), pin.replace("\\", ""))
                      for owner, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
    design["nets"] = nets
    supply = {}
    for statement in section(text, "SPECIALNETS"):
        name = statement.split()[1]
        supply[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["supply"] = supply
    return design


def core_box(design):
    if not design["rows"]:
        sys.exit(f"check_floorplan: no rows in {design['path']}")
    x0 = min(row[0] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    x1 = max(row[0] + row[2] * row[3] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"])
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True, help="settings, later files overriding")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after global placement and stitching")
    parser.add_argument("--utilization", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="starting utilization band of the grade, in percent")
    parser.add_argument("--spare-share", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="band of the spare cells' share of the standard cells, in percent")
    args = parser.parse_args()

    print("check_floorplan: reading settings, LEF and DEF", flush=True)
    settings = tcl_variables(*args.settings, args.outline)
    cells = read_lef(args.lef)
    floorplan = read_def(args.floorplan, False)
    placed = read_def(args.placed, True)
    units = placed["units"]
    row_height = round(float(settings["row_height"]) * units)
    site_width = round(float(settings["site_width"]) * units)
    row_top = max(row[1] for row in placed["rows"]) + row_height
    x0, y0, x1, _ = core_box(placed)
    core = (x0, y0, x1, row_top)

    # Outline against the derived settings
    width = int(settings["outline_sites"]) * site_width
    height = int(settings["outline_rows"]) * row_height
    report("outline", (core[2] - core[0], core[3] - core[1]) == (width, height),
           f"core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um, "
           f"settings {width / units:.3f} x {height / units:.3f} um")

    # Starting utilization of the scan-inserted netlist
    tap = settings["tap_cell"]
    cell_area = macro_area = 0.0
    for name, component in floorplan["components"].items():
        master = cells.get(component["master"])
        if master is None or master["size"] is None:
            sys.exit(f"check_floorplan: no LEF size for {component['master']}")
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif component["master"] != tap:
            cell_area += area
    core_area = width * height / units ** 2
    utilization = 100 * (cell_area + macro_area) / core_area
    low, high = args.utilization
    report("utilization", low <= utilization <= high,
           f"({cell_area:.1f} + {macro_area:.1f}) / {core_area:.1f} um2 = {utilization:.2f}% ({low:g} to {high:g})")

    # Spare cells of the placed design, which the starting utilization must hold as well
    spares = {name: component for name, component in placed["components"].items() if name.startswith("spare_")}
    spare_area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
                     for component in spares.values())
    utilization = 100 * (cell_area + spare_area + macro_area) / core_area
    report("utilization with spares", low <= utilization <= high,
           f"({cell_area:.1f} + {spare_area:.1f} + {macro_area:.1f}) / {core_area:.1f} um2 = {utilization:.2f}% "
           f"({low:g} to {high:g})")

    # SRAMs: fixed, R0 (N) or MY (FN), inside the core, on the placement grid, in their places
    macros = {name: component for name, component in placed["components"].items()
              if cells[component["master"]]["class"] == "BLOCK"}
    boxes = {}
    for name, component in macros.items():
        size = cells[component["master"]]["size"]
        boxes[name] = (component["x"], component["y"], component["x"] + round(size[0] * units),
                       component["y"] + round(size[1] * units))
    legal = [name for name, component in macros.items()
             if component["status"] == "FIXED" and component["orient"] in ("N", "FN")
             and boxes[name][0] >= core[0] and boxes[name][1] >= core[1]
             and boxes[name][2] <= core[2] and boxes[name][3] <= core[3]
             and (component["x"] - core[0]) % site_width == 0 and (component["y"] - core[1]) % row_height == 0]
    report("macro placement", len(macros) == 10 and len(legal) == 10,
           f"{len(legal)} of {len(macros)} SRAMs fixed, R0 or MY, inside the core and on the grid")

    # SRAM signal pins on M4 tracks, since the router reaches no pin between them
    pin_rows = macro_pin_rows(args.lef, "M4")
    start, step = placed["tracks"].get("M4", (None, None))
    off_track = []
    pin_count = 0
    for name, component in macros.items():
        for row in pin_rows.get(component["master"], ()):
            pin_count += 1
            if step is None or (component["y"] + round(row * units) - start) % step:
                off_track.append(name)
                break
    report("macro tracks", step is not None and pin_count > 0 and not off_track,
           f"{len(macros) - len(off_track)} of {len(macros)} SRAMs with every M4 pin row on a track"
           + (f", off: {', '.join(sorted(off_track)[:4])}" if off_track else ""))

    groups = {}
    for name in macros:
        found = re.search(r"(u_capture|u_map|u_ref)\.u_bank(\d)", name)
        groups.setdefault(found.group(1) if found else "unknown", []).append(name)
    faults = []
    for unit in ("u_capture", "u_map"):
        members = groups.get(unit, [])
        if len(members) != 4:
            faults.append(f"{unit} has {len(members)} banks")
            continue
        # Each bank stands back to back with one other of its unit, R0 on the west and MY on the east
        gap = round(float(settings["pair_gap"]) * units) + site_width
        for name in members:
            partners = [other for other in members if other != name and macros[other]["y"] == macros[name]["y"]
                        and (0 <= boxes[other][0] - boxes[name][2] <= gap or 0 <= boxes[name][0] - boxes[other][2] <= gap)]
            if len(partners) != 1:
                faults.append(f"{name} stands back to back with {len(partners)} banks, not one")
                continue
            expected = "N" if macros[name]["x"] < macros[partners[0]]["x"] else "FN"
            if macros[name]["orient"] != expected:
                faults.append(f"{name} is {macros[name]['orient']}, its pair wants {expected}")
    if len(groups.get("u_ref", [])) != 2 or any(macros[name]["orient"] != "FN" for name in groups.get("u_ref", [])):
        faults.append("the reference banks are not two, both MY")
    if not faults:
        capture_east = max(boxes[name][2] for name in groups["u_capture"])
        map_west = min(boxes[name][0] for name in groups["u_map"])
        quarter = (core[2] - core[0]) // 4
        if min(boxes[name][0] for name in groups["u_capture"]) - core[0] > quarter:
            faults.append("the capture pair is not near the west edge")
        if core[2] - max(boxes[name][2] for name in groups["u_map"]) > quarter:
            faults.append("the map pair is not near the east edge")
        if not all(capture_east < boxes[name][0] < map_west for name in groups["u_ref"]):
            faults.append("the reference banks are not between the pairs")
    report("macro arrangement", not faults, "; ".join(faults) or
           "capture pair west and map pair east, each bank back to back with its partner, R0 west and MY east, "
           "reference banks MY between")

    # Keep-outs: no row within the halo of any SRAM
    halo_x, halo_y = (round(float(value) * units) for value in settings["macro_halo"].split())
    intrusions = 0
    for x, y, count, step in placed["rows"]:
        for box in boxes.values():
            if x < box[2] + halo_x and x + count * step > box[0] - halo_x and \
                    y < box[3] + halo_y and y + row_height > box[1] - halo_y:
                intrusions += 1
    report("keep-outs", intrusions == 0 and halo_x >= 2 * units and halo_y >= units,
           f"halo {halo_x / units} x {halo_y / units} um, {intrusions} rows inside a halo")

    # Spare islands: the mix of the settings in each, all FIXED, clear of the halos, the pin channels beyond
    # each SRAM's pin face and the gaps between the SRAMs of a unit
    mix = tcl_list(settings["spare_mix"])
    wanted = {kind: (cell, int(count)) for kind, cell, count in zip(mix[0::3], mix[1::3], mix[2::3])}
    wanted["tie"] = (settings["spare_tie"], 1)
    islands = {}
    faults = []
    for name, component in sorted(spares.items()):
        found = re.fullmatch(r"spare_(\d+)_([a-z]+)(\d+)", name)
        if not found or found.group(2) not in wanted or component["master"] != wanted[found.group(2)][0]:
            faults.append(f"{name} is no spare of the mix")
            continue
        islands.setdefault(int(found.group(1)), []).append(found.group(2))
        if component["status"] != "FIXED":
            faults.append(f"{name} is not fixed")
    for island, kinds in sorted(islands.items()):
        counts = {kind: kinds.count(kind) for kind in wanted}
        if counts != {kind: count for kind, (_, count) in wanted.items()}:
            faults.append(f"island {island} holds {', '.join(f'{count} {kind}' for kind, count in counts.items())}")
    macro_masters = {component["master"] for component in macros.values()}
    pin_x = {}
    for path in args.lef:
        cell = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
            elif words[:1] == ["PIN"] and cell in macro_masters:
                pin = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                pin = None
            elif words[:1] == ["RECT"] and pin:
                pin_x.setdefault(cell, []).append((float(words[1]) + float(words[3])) / 2)
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
    channel = round(float(settings["spare_channel"]) * units)
    keepouts = []
    unit_boxes = {}
    for name, box in boxes.items():
        master = macros[name]["master"]
        keepouts.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
        # Pins of a cell in the west half face west, mirrored by MY (FN)
        west = sum(pin_x[master]) / len(pin_x[master]) < cells[master]["size"][0] / 2
        if macros[name]["orient"] == "FN":
            west = not west
        if west:
            keepouts.append((box[0] - halo_x - channel, box[1] - halo_y, box[0], box[3] + halo_y))
        else:
            keepouts.append((box[2], box[1] - halo_y, box[2] + halo_x + channel, box[3] + halo_y))
        unit = name.split(".")[0]
        old = unit_boxes.get(unit, box)
        unit_boxes[unit] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    keepouts += [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in unit_boxes.values()]
    inside = []
    for name, component in sorted(spares.items()):
        size = cells[component["master"]]["size"]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + round(size[0] * units), y0 + round(size[1] * units)
        if any(x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1 for box in keepouts):
            inside.append(name)
    if inside:
        faults.append(f"{len(inside)} spares in a halo, pin channel or gap, such as {inside[0]}")
    report("spare islands", islands and not faults,
           f"{len(islands)} islands of {', '.join(f'{count} {kind}' for kind, (_, count) in wanted.items())}; "
           + ("; ".join(faults[:4]) or "all clear of halos, pin channels and gaps"))

    # Spare share of the standard cells, taps aside
    standard = [name for name, component in placed["components"].items()
                if cells[component["master"]]["class"] != "BLOCK" and component["master"] != tap]
    share = 100 * len(spares) / max(len(standard), 1)
    low, high = args.spare_share
    report("spare share", low <= share <= high,
           f"{len(spares)} of {len(standard)} standard cells, {share:.2f}% ({low:g} to {high:g})")

    # Pins: side and layer of every port
    die = placed["die"]
    sides = {}
    for side in ("west", "north", "south"):
        for pattern in tcl_list(settings[f"{side}_pins"]):
            sides[pattern.replace("[*]", "").rstrip("*")] = side
    for kind in ("scan_in", "scan_out"):
        sides[kind] = "south"
    layers = {"west": tcl_list(settings["pin_layers_horizontal"]), "east": tcl_list(settings["pin_layers_horizontal"]),
              "north": tcl_list(settings["pin_layers_vertical"]), "south": tcl_list(settings["pin_layers_vertical"])}
    misplaced = []
    for name, pin in placed["pins"].items():
        if name in placed["supply"]:
            continue
        expected = sides.get(name, sides.get(re.sub(r"\[\d+\]$", "", name)))
        found = {die[0]: "west", die[2]: "east"}.get(pin["x"]) or {die[1]: "south", die[3]: "north"}.get(pin["y"])
        if found is None:
            distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                         "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
            found = min(distances, key=distances.get)
        if expected is None or found != expected or pin["layer"] not in layers[found]:
            misplaced.append(f"{name} on {found} {pin['layer']}")
    report("pins", not misplaced and len(placed["pins"]) > 2,
           f"{len(placed['pins'])} pins, misplaced: {', '.join(misplaced[:8]) or 'none'}")

    # Scan chains
    scan_cell = settings["scan_cell"]
    plain_flop = settings["plain_flop"]
    pins_of = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            pins_of[(owner, pin)] = net
    drivers = {}
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                if placed["pins"].get(pin) is not None:
                    drivers.setdefault(net, ("PIN", pin))
                continue
            master = cells[placed["components"][owner]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)

    def clock_port(net):
        for _ in range(32):
            owner, pin = drivers.get(net, (None, None))
            if owner is None:
                return None
            if owner == "PIN":
                return pin
            master = placed["components"][owner]["master"]
            inputs = [name for name, direction in cells[master]["pins"].items()
                      if direction == "INPUT" and (owner, name) in pins_of]
            follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                return None
            net = pins_of[(owner, follow)]
        return None

    def feeds_one_flop(owner):
        net = pins_of.get((owner, "QN"))
        loads = []
        nets = [net] if net else []
        while nets:
            for load, pin in placed["nets"][nets.pop()]:
                if load == "PIN":
                    return False
                master = placed["components"][load]["master"]
                if cells[master]["pins"].get(pin) != "INPUT":
                    continue
                if re.match(r"(BUF|INV|HB)", master):
                    nets += [pins_of[(load, out)] for out, direction in cells[master]["pins"].items()
                             if direction == "OUTPUT" and (load, out) in pins_of]
                else:
                    loads.append((load, pin))
        return len(loads) == 1 and loads[0][1] == "D" and re.match(r"(DFF|SDF)",
                                                                  placed["components"][loads[0][0]]["master"])

    flops = {name for name, component in placed["components"].items() if component["master"] == scan_cell}
    plain = [name for name, component in placed["components"].items() if component["master"] == plain_flop]
    chains = int(settings["scan_chains"])
    seen = set()
    faults = []
    lengths = []
    for chain in range(chains):
        net = pins_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            connections = placed["nets"][net]
            if ("PIN", f"scan_out[{chain}]") in connections:
                break
            following = [owner for owner, pin in connections if pin == "SI" and owner in flops]
            if len(following) != 1:
                faults.append(f"chain {chain} breaks at net {net}")
                order = []
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {chain} meets {flop} twice")
                order = []
                break
            seen.add(flop)
            order.append(flop)
            net = pins_of.get((flop, "QN"))
        if not order:
            faults.append(f"chain {chain} is empty or broken")
            continue
        wanted = "cfg_clk" if chain == chains - 1 else "clk"
        foreign = [flop for flop in order if clock_port(pins_of.get((flop, "CLK"))) != wanted]
        if foreign:
            faults.append(f"chain {chain} holds {len(foreign)} flip-flops not on {wanted}, such as {foreign[0]}")
        if feeds_one_flop(order[-1]):
            faults.append(f"chain {chain} ends on {order[-1]}, which alone feeds another flip-flop")
        lengths.append(len(order))
    if flops - seen:
        faults.append(f"{len(flops - seen)} scan flip-flops on no chain")
    expected_plain = 2 * int(subprocess.run(["tclsh"], input=f"puts [llength {{{settings['reset_synchronizers']}}}]\n",
                                            capture_output=True, text=True, check=True).stdout)
    if len(plain) != expected_plain:
        faults.append(f"{len(plain)} flip-flops without scan, expected {expected_plain} reset synchronizer stages")
    report("scan chains", not faults,
           f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops, "
           f"{len(seen)} of {len(flops)} scan flip-flops; " + ("; ".join(faults[:6]) or "clock rule kept"))

    # Routing layers: signals on M1 to M7, supply mesh on M8 and M9
    allowed = [f"M{level}" for level in range(1, 8)]
    ranges = [settings["signal_layers"], settings["clock_layers"]]
    bad_ranges = [text for text in ranges if any(layer not in allowed for layer in text.split("-"))]
    high_pins = [name for name, pin in placed["pins"].items()
                 if name not in placed["supply"] and pin["layer"] not in allowed]
    supply_layers = {name: layers for name, layers in placed["supply"].items()}
    missing = [f"{name} lacks {layer}" for name, layers in supply_layers.items()
               for layer in ("M1", "M2", "M5", "M6", "M8", "M9") if layer not in layers]
    report("routing layers", not bad_ranges and not high_pins and len(supply_layers) == 2 and not missing,
           f"signals {ranges[0]}, clocks {ranges[1]}, supply on "
           f"{', '.join(sorted(set().union(*supply_layers.values())))}; "
           + ("; ".join(bad_ranges + high_pins + missing) or "as planned"))

    failed = RESULTS.count(False)
    print(f"check_floorplan: {failed} of {len(RESULTS)} checks failed" if failed else
          f"check_floorplan: all {len(RESULTS)} checks passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

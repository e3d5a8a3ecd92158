#!/usr/bin/env python3
"""Layout digest of a final layout"""
import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS",
            "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES")
REQUIRED = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
HEADER = {"VERSION": "design", "DIVIDERCHAR": "design", "BUSBITCHARS": "design", "DESIGN": "design",
          "UNITS": "design", "TECHNOLOGY": "design", "DIEAREA": "diearea", "ROW": "rows", "TRACKS": "tracks",
          "GCELLGRID": "gcellgrid", "HISTORY": "history"}
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LINE = re.compile(r"^(\S.*) count (\d+) sha256 ([0-9a-f]{64})$")


class Unparsed(Exception):
    pass


def say(message):
    print(f"layout_digest: {message}", flush=True)


def sha(members):
    digest = hashlib.sha256()
    for member in sorted(members):
        digest.update(member.encode() + b"\n")
    return digest.hexdigest()


def number(word):
    try:
        return int(word)
    except ValueError:
        raise Unparsed(f"not an integer: {word}") from None


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"layout_digest: cannot read {path}: {error}")


def via_layers_from_lef(tech_lef):
    layers = {}
    via = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            via = words[1]
            layers[via] = []
        elif via and words[:1] == ["LAYER"]:
            layers[via].append(words[1].rstrip(";"))
        elif via and words[:2] == ["END", via]:
            via = None
    return layers


def split_sections(text, path):
    """Sections of a DEF by name, and the statements outside them."""
    sections = {}
    pattern = re.compile(rf"^({'|'.join(SECTIONS)})(?: (\d+))? ;?\s*\n(.*?)^END \1\s*$", re.S | re.M)
    rest = []
    start = 0
    for found in pattern.finditer(text):
        rest.append(text[start:found.start()])
        start = found.end()
        name, count, body = found.groups()
        if name in sections:
            raise Unparsed(f"section {name} twice")
        statements = [statement.strip() for statement in body.split(";") if statement.strip()]
        if count is not None and int(count) != len(statements):
            raise Unparsed(f"section {name} declares {count} statements and holds {len(statements)}")
        sections[name] = statements
    rest.append(text[start:])
    missing = [name for name in REQUIRED if name not in sections]
    if missing:
        raise Unparsed(f"no {', '.join(missing)} section")
    outside = " ".join(rest).split()
    if outside[-2:] != ["END", "DESIGN"]:
        raise Unparsed("no END DESIGN at the end")
    header = [statement.strip() for statement in " ".join(outside[:-2]).split(";") if statement.strip()]
    return sections, header


def read_component(statement):
    words = statement.split()
    if words[0] != "-" or len(words) < 3:
        raise Unparsed(statement[:120])
    fields = [words[1], words[2]]
    index = 3
    placed = False
    while index < len(words):
        if words[index] != "+":
            raise Unparsed(statement[:120])
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise Unparsed(statement[:120])
            fields.append(f"{key} {number(words[index + 3])} {number(words[index + 4])} {words[index + 6]}")
            index += 7
            placed = True
        elif key in ("SOURCE", "EEQMASTER", "WEIGHT", "REGION", "MASKSHIFT"):
            fields.append(f"{key} {words[index + 2]}")
            index += 3
        elif key == "UNPLACED":
            fields.append(key)
            index += 2
        else:
            raise Unparsed(f"component option {key}: {statement[:120]}")
    if not placed:
        raise Unparsed(f"unplaced component: {statement[:120]}")
    return fields


def component_kind(master):
    if master.startswith("fakeram"):
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    return "cells"


def read_pin(statement):
    words = statement.split()
    if words[0] != "-" or len(words) < 2:
        raise Unparsed(statement[:120])
    fields = [words[1]]
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unparsed(statement[:120])
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            fields.append(f"{key} {words[index + 2]}")
            index += 3
        elif key in ("SPECIAL", "PORT"):
            fields.append(key)
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            extra = []
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                extra.append(f"{words[index]} {words[index + 1]}")
                index += 2
            box = words[index:index + 8]
            if len(box) < 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise Unparsed(f"pin layer box: {statement[:120]}")
            values = " ".join(str(number(value)) for value in (box[1], box[2], box[5], box[6]))
            fields.append(" ".join(["LAYER", layer] + extra + [values]))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                raise Unparsed(statement[:120])
            fields.append(f"{key} {number(words[index + 3])} {number(words[index + 4])} {words[index + 6]}")
            index += 7
        else:
            raise Unparsed(f"pin option {key}: {statement[:120]}")
    return fields


class Wiring:
    """Wires, patches and vias of the nets of one section, by layer and by via."""

    def __init__(self, section, via_layers):
        self.section = section
        self.via_layers = via_layers
        self.groups = {}
        self.connections = []

    def add(self, group, member):
        self.groups.setdefault(group, []).append(member)

    def point(self, words, index, previous):
        end = words.index(")", index)
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise Unparsed(f"point {' '.join(words[index:end + 1])}")
        if "*" in values[:2] and previous is None:
            raise Unparsed("point with * and no point before it")
        x = previous[0] if values[0] == "*" else number(values[0])
        y = previous[1] if values[1] == "*" else number(values[1])
        extension = number(values[2]) if len(values) == 3 else None
        return (x, y, extension), end + 1

    def other_layer(self, via, layer):
        layers = self.via_layers.get(via)
        if not layers:
            raise Unparsed(f"via {via} of unknown layers")
        metals = [name for name in layers if not name.startswith("V")]
        if layer not in metals or len(metals) != 2:
            raise Unparsed(f"via {via} does not join {layer}")
        return metals[1] if metals[0] == layer else metals[0]

    def path(self, net, status, words, index, special):
        layer = words[index]
        index += 1
        tags = [status]
        if special:
            tags.append(f"width {number(words[index])}")
            index += 1
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                tags.append(f"{words[index + 1]} {words[index + 2]}")
                index += 3
            elif word in ("TAPERRULE", "STYLE"):
                tags.append(f"{word} {words[index + 1]}")
                index += 2
            elif word == "TAPER":
                tags.append(word)
                index += 1
            else:
                break
        label = " ".join(tags)
        previous = None
        mask = ""
        drawn = 0
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                point, index = self.point(words, index, previous)
                if previous is not None:
                    ends = sorted([previous, point], key=lambda end: (end[0], end[1], end[2] or 0))
                    self.add(layer, f"{net} {label}{mask} wire " + " ".join(
                        f"{x} {y}" + (f" {extension}" if extension is not None else "") for x, y, extension in ends))
                    drawn += 1
                previous = point
                mask = ""
            elif word == "MASK":
                mask = f" MASK {words[index + 1]}"
                index += 2
            elif word == "RECT":
                values = words[index + 1:index + 7]
                if previous is None or len(values) < 6 or values[0] != "(" or values[5] != ")":
                    raise Unparsed(f"patch in net {net}")
                left, bottom, right, top = (number(value) for value in values[1:5])
                self.add(layer, f"{net} {label}{mask} rect {previous[0] + left} {previous[1] + bottom} "
                                f"{previous[0] + right} {previous[1] + top}")
                drawn += 1
                mask = ""
                index += 7
            elif word == "VIRTUAL":
                point, index = self.point(words, index + 1, previous)
                self.add(layer, f"{net} {label} virtual {point[0]} {point[1]}")
                previous = point
            else:
                if previous is None:
                    raise Unparsed(f"via {word} with no point in net {net}")
                orient = ""
                index += 1
                if index < len(words) and words[index] in ORIENTS:
                    orient = f" {words[index]}"
                    index += 1
                self.add(f"via {word}", f"{net} {label}{mask} {previous[0]} {previous[1]}{orient}")
                drawn += 1
                mask = ""
                if index < len(words) and words[index] == "(":
                    layer = self.other_layer(word, layer)
        if previous is None:
            raise Unparsed(f"wiring without points in net {net}")
        if not drawn:
            self.add(layer, f"{net} {label} point {previous[0]} {previous[1]}")
        return index

    def net(self, statement, special):
        words = statement.split()
        if words[0] != "-" or len(words) < 2:
            raise Unparsed(statement[:120])
        name = words[1]
        pins = []
        options = []
        index = 2
        while index < len(words) and words[index] in ("(", "MUSTJOIN"):
            start = index + (1 if words[index] == "MUSTJOIN" else 0)
            end = words.index(")", start)
            pins.append(" ".join(words[index:end + 1]))
            index = end + 1
        while index < len(words):
            if words[index] != "+":
                raise Unparsed(f"net {name}: {' '.join(words[index:index + 6])}")
            key = words[index + 1]
            index += 2
            if key in WIRING:
                status = key
                if key == "SHIELD":
                    status = f"SHIELD {words[index]}"
                    index += 1
                while True:
                    index = self.path(name, status, words, index, special)
                    if index < len(words) and words[index] == "NEW":
                        index += 1
                        continue
                    break
            elif key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET",
                         "FREQUENCY", "VOLTAGE", "XTALK"):
                options.append(f"{key} {words[index]}")
                index += 1
            elif key == "FIXEDBUMP":
                options.append(key)
            elif key == "PROPERTY":
                options.append(f"{key} {words[index]} {words[index + 1]}")
                index += 2
            elif special and key == "RECT":
                values = words[index:index + 9]
                if len(values) < 9 or values[1] != "(" or values[4] != ")" or values[5] != "(" or values[8] != ")":
                    raise Unparsed(f"rectangle in net {name}")
                numbers = " ".join(str(number(value)) for value in (values[2], values[3], values[6], values[7]))
                self.add(values[0], f"{name} RECT {numbers}")
                index += 9
            else:
                raise Unparsed(f"net option {key} in net {name}")
        self.connections.append(" ".join([name] + sorted(pins) + options))

    def lines(self):
        lines = [(f"def {self.section} connections", self.connections)]
        wires = sorted(group for group in self.groups if not group.startswith("via "))
        vias = sorted(group for group in self.groups if group.startswith("via "))
        lines += [(f"def {self.section} {group}", self.groups[group]) for group in wires + vias]
        return lines


def def_groups(def_file, tech_lef):
    """Groups of the DEF, each with its members."""
    started = time.time()
    say(f"reading {def_file}")
    text = read_text(def_file)
    sections, header = split_sections(text, def_file)
    del text

    groups = {}
    for statement in header:
        keyword = statement.split()[0]
        if keyword not in HEADER:
            raise Unparsed(f"statement {statement[:80]}")
        groups.setdefault(f"def {HEADER[keyword]}", []).append(" ".join(statement.split()))
    for name in ("def design", "def diearea", "def rows"):
        if name not in groups:
            raise Unparsed(f"no {name.split()[1]} in the DEF")
    for name in sorted(sections):
        if name not in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            groups[f"def {name.lower()}"] = [" ".join(statement.split()) for statement in sections[name]]
    say(f"header, {len(groups['def rows'])} rows and {len(sections.get('VIAS', []))} vias")

    # Components by kind
    for statement in sections["COMPONENTS"]:
        fields = read_component(statement)
        groups.setdefault(f"def components {component_kind(fields[1])}", []).append(" ".join(fields))
    say(f"{len(sections['COMPONENTS'])} components")

    groups["def pins"] = [" ".join(read_pin(statement)) for statement in sections["PINS"]]
    say(f"{len(groups['def pins'])} pins")

    # Vias of the technology and of the DEF, for the layer a path takes after a via
    via_layers = via_layers_from_lef(tech_lef)
    for statement in sections.get("VIAS", []):
        words = statement.split()
        if "LAYERS" in words:
            at = words.index("LAYERS")
            via_layers[words[1]] = words[at + 1:at + 4]
        else:
            via_layers[words[1]] = [words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")]

    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        wiring = Wiring(section.lower(), via_layers)
        for statement in sections[section]:
            wiring.net(statement, special)
        for group, members in wiring.lines():
            groups[group] = members
        say(f"{len(sections[section])} {section.lower()}, {len(wiring.groups)} layer and via groups")
    say(f"DEF read in {time.time() - started:.0f} s")
    return [(group, len(members), sha(members)) for group, members in groups.items()]


def layer_names(tech):
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", read_text(tech))
    if not entries:
        sys.exit(f"layout_digest: no layer map in {tech}")
    return {(int(layer), int(datatype)): name for name, layer, datatype in entries}


LAYOUT = None


def gds_group(task):
    """Shapes of one layer of the GDS, flattened into the top cell."""
    import klayout.db as kdb
    index, group = task
    top = LAYOUT.top_cell()
    region = kdb.Region(top.begin_shapes_rec(index))
    shapes = region.count()
    text = region.to_s(shapes + 1) if shapes else ""
    members = text[1:-1].split(");(") if text else []
    labels = kdb.Texts(top.begin_shapes_rec(index))
    count = labels.count()
    text = labels.to_s(count + 1) if count else ""
    texts = text.split(";('") if text else []

    # Split the strings of the collections by hand, since one call each is far faster than a call per shape
    if len(members) != shapes or len(texts) != count:
        raise Unparsed(f"{group}: {len(members)} of {shapes} shapes and {len(texts)} of {count} texts split")
    say(f"{group}, {shapes} shapes, {count} texts")
    return group, shapes + count, sha(members + [f"text {label}" for label in texts])


def def_task(task):
    return def_groups(*task[1:])


def run(task):
    try:
        if task[0] == "def":
            return def_task(task)
        return [gds_group(task)]
    except Unparsed as error:
        return f"unparsed {error}"


def digest(args):
    global LAYOUT
    import klayout.db as kdb
    for path in (args.def_file, args.gds, args.tech_lef, args.tech):
        if not os.path.isfile(path):
            sys.exit(f"layout_digest: no file {path}")

    # Read the GDS once here, since the workers share it through fork
    say(f"reading {args.gds}")
    LAYOUT = kdb.Layout()
    LAYOUT.read(args.gds)
    tops = LAYOUT.top_cells()
    if len(tops) != 1:
        sys.exit(f"layout_digest: {args.gds} holds {len(tops)} top cells")
    names = layer_names(args.tech)
    layers = sorted(LAYOUT.layer_indexes(), key=lambda index: (LAYOUT.get_info(index).layer,
                                                               LAYOUT.get_info(index).datatype))
    tasks = [("def", args.def_file, args.tech_lef)]
    for index in layers:
        info = LAYOUT.get_info(index)
        key = (info.layer, info.datatype)
        name = names.get(key)
        tasks.append((index, f"gds {name} (layer {key[0]}/{key[1]})" if name else f"gds layer {key[0]}/{key[1]}"))
    say(f"top cell {tops[0].name}, {len(layers)} layers, dbu {LAYOUT.dbu:g} um")

    results = []
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for result in pool.imap(run, tasks):
            if isinstance(result, str):
                pool.terminate()
                sys.exit(f"layout_digest: {result}")
            results.append(result)
    lines = [f"gds top {tops[0].name} dbu {LAYOUT.dbu:g} count 1 sha256 {sha([tops[0].name, f'{LAYOUT.dbu:g}'])}"]
    lines = [f"{group} count {count} sha256 {value}" for group, count, value in results[0]] + lines
    lines += [f"{group} count {count} sha256 {value}" for part in results[1:] for group, count, value in part]
    return lines


def read_record(path):
    record = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"layout_digest: cannot read {path}: {error}")
    for number_of_line, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        found = LINE.match(line)
        if not found:
            sys.exit(f"layout_digest: unparsed line {number_of_line} of {path}: {line[:100]}")
        if found.group(1) in record:
            sys.exit(f"layout_digest: group {found.group(1)} twice in {path}")
        record[found.group(1)] = line
    if not record:
        sys.exit(f"layout_digest: {path} holds no digest")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", default="its final DEF and GDS", help="layout named in the header of a written digest")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--output", help="digest file to write")
    parser.add_argument("--check", help="recorded digest to compare with")
    args = parser.parse_args()
    if bool(args.output) == bool(args.check):
        sys.exit("layout_digest: give exactly one of --output and --check")
    started = time.time()
    record = read_record(args.check) if args.check else None

    lines = digest(args)
    if args.output:
        with open(args.output, "w") as out:
            out.write(f"# Layout digest of {args.level}, written by runs/layout_digest.py from {args.source}\n")
            out.write("\n".join(lines) + "\n")
        say(f"wrote {args.output}, {len(lines)} groups in {time.time() - started:.0f} s")
        return

    rebuilt = {LINE.match(line).group(1): line for line in lines}
    faults = []
    for group, line in record.items():
        if group not in rebuilt:
            faults.append(f"missing: {group}")
        elif rebuilt[group] != line:
            faults.append(f"differs: {group}")
    faults += [f"new: {group}" for group in rebuilt if group not in record]
    for fault in faults:
        say(fault)
    if faults:
        sys.exit(f"layout_digest: {args.level} differs from {args.check} in {len(faults)} groups")
    say(f"{args.level} matches {args.check}, {len(record)} groups in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()

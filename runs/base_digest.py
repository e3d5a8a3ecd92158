#!/usr/bin/env python3
"""Base layer digest of a final layout."""
import argparse
import hashlib
import re
import sys

# Instances per hashed group, and the tile edge of the layer hashes in um. Both set how closely a difference
# can be named, and change the recorded file.
GROUP = 128
TILE = 20.0


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode() + b"\n")
    return digest.hexdigest()


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"base_digest: cannot read {path}: {error}")


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        sys.exit(f"base_digest: no {name} section in {path}")
    return found.group(1)


def read_instances(path):
    text = read_text(path)
    instances = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        if not statement.strip():
            continue
        found = re.match(r"\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)\s*$",
                         statement)
        if not found:
            sys.exit(f"base_digest: unread or unplaced component in {path}: {statement.strip()[:120]}")
        name, master, x, y, orient = found.groups()
        instances.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return sorted(instances)


def routed_layers(paths, tech_lef):
    """Layers on which the router draws wires or vias in the regular nets of the given DEFs."""
    lef_vias = {}
    via = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["VIA"]:
            via = words[1]
            lef_vias[via] = set()
        elif via and words[:1] == ["LAYER"]:
            lef_vias[via].add(words[1])
        elif via and words[:1] == ["END"] and words[1:2] == [via]:
            via = None
    layers = set()
    for path in paths:
        text = read_text(path)
        def_vias = {}
        for statement in section(text, "VIAS", path).split(";"):
            found = re.match(r"\s*- (\S+)", statement)
            if found:
                named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
                def_vias[found.group(1)] = set(named.groups()) if named else set(re.findall(r"\+ RECT (\S+)", statement))
        nets = section(text, "NETS", path)
        layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", nets))
        for name in set(re.findall(r"\) (\w+)\s", nets)):
            if name in def_vias:
                layers.update(def_vias[name])
            elif name in lef_vias:
                layers.update(lef_vias[name])
    return layers


def stack(tech_lef):
    """Cut and routing layers of the technology from the bottom up."""
    order = []
    name = None
    for line in open(tech_lef):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:1] == ["TYPE"] and name and words[1] in ("CUT", "ROUTING"):
            order.append(name)
            name = None
        elif words[:1] == ["END"]:
            name = None
    return order


def layer_map(tech):
    text = read_text(tech)
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"base_digest: no layer map in {tech}")
    return {(int(layer), int(datatype)): name.split(".")[0] for name, layer, datatype in entries}


def layer_lines(gds, base):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    tile = round(TILE / dbu)
    lines = []
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if not base(key):
            continue
        print(f"base_digest: layer {key[0]}/{key[1]}", flush=True)
        tiles = {}
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        for polygon in region.each():
            box = polygon.bbox()
            tiles.setdefault((box.left // tile, box.bottom // tile), []).append(str(polygon))
        iterator = top.begin_shapes_rec(index)
        iterator.shape_flags = kdb.Shapes.STexts
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                text = shape.text.transformed(iterator.trans())
                tiles.setdefault((text.x // tile, text.y // tile), []).append(f"text {text.string} {text.x} {text.y}")
            iterator.next()
        total = sum(len(shapes) for shapes in tiles.values())
        whole = sha(f"{place[0]} {place[1]} {shape}" for place in sorted(tiles) for shape in sorted(tiles[place]))
        lines.append(f"layer {key[0]}/{key[1]} shapes {total} sha256 {whole}")
        for place in sorted(tiles):
            lines.append(f"layer {key[0]}/{key[1]} tile {place[0] * TILE:g} {place[1] * TILE:g} "
                         f"shapes {len(tiles[place])} sha256 {sha(sorted(tiles[place]))[:16]}")
    return lines


def digest(args):
    instances = read_instances(args.def_file)
    lines = [f"instances {len(instances)} sha256 {sha(' '.join(map(str, item)) for item in instances)}"]
    masters = {}
    for _, master, *_ in instances:
        masters[master] = masters.get(master, 0) + 1
    lines += [f"master {master} {count}" for master, count in sorted(masters.items())]
    for start in range(0, len(instances), GROUP):
        group = instances[start:start + GROUP]
        lines.append(f"group {start // GROUP} from {group[0][0]} to {group[-1][0]} "
                     f"sha256 {sha(' '.join(map(str, item)) for item in group)[:16]}")

    # Base layers: every layer below the first via that the router draws, and none that it draws
    order = stack(args.tech_lef)
    drawn = routed_layers([args.def_file] + args.routed, args.tech_lef)
    unknown = drawn - set(order)
    if unknown:
        sys.exit(f"base_digest: the router draws layers outside the technology's stack: {', '.join(sorted(unknown))}")
    first_via = min((order.index(name) for name in drawn if name.startswith("V")), default=None)
    if first_via is None:
        sys.exit(f"base_digest: no routed via in {args.def_file}")
    kept = [name for name in order[:first_via] if name not in drawn]
    names = layer_map(args.tech)
    print(f"base_digest: router draws {', '.join(name for name in order if name in drawn)}; "
          f"base layers: front end and {', '.join(kept) or 'no metal or cut'}", flush=True)
    lines.append(f"base stack {' '.join(kept) or '-'} below {order[first_via]}")
    lines += layer_lines(args.gds, lambda key: names.get(key) not in order or names[key] in kept)
    return lines


def compare(recorded, rebuilt, limit):
    """Differences between two digests, the first few named."""
    old = {line.rsplit(" sha256 ", 1)[0] if " sha256 " in line else line: line for line in recorded}
    new = {line.rsplit(" sha256 ", 1)[0] if " sha256 " in line else line: line for line in rebuilt}
    faults = []
    for key, line in old.items():
        if key not in new:
            faults.append(f"missing: {line}")
        elif new[key] != line:
            faults.append(f"differs: {key}")
    faults += [f"new: {line}" for key, line in new.items() if key not in old]

    # Name the groups and tiles first, since the totals follow from them
    faults.sort(key=lambda fault: (" group " not in fault and " tile " not in fault, fault))
    return faults, faults[:limit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base")
    parser.add_argument("--gds", required=True, help="final GDS of the base")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--routed", nargs="*", default=[], help="other routed DEFs whose drawn layers count, such as an ECO's")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", help="digest file to write")
    parser.add_argument("--check", help="recorded digest to compare with")
    args = parser.parse_args()
    if bool(args.output) == bool(args.check):
        sys.exit("base_digest: give exactly one of --output and --check")

    lines = digest(args)
    if args.output:
        with open(args.output, "w") as out:
            out.write(f"# Base digest of {args.level}, generated by runs/base_digest.py from {args.def_file} "
                      f"and {args.gds}\n")
            out.write("\n".join(lines) + "\n")
        print(f"base_digest: wrote {args.output}, {len(lines)} lines")
        return
    recorded = [line.rstrip("\n") for line in open(args.check) if line.strip() and not line.startswith("#")]
    if not recorded:
        sys.exit(f"base_digest: {args.check} holds no digest")
    faults, first = compare(recorded, lines, 8)
    if faults:
        for fault in first:
            print(f"base_digest: {fault}")
        sys.exit(f"base_digest: {len(faults)} differences from {args.check}")
    print(f"base_digest: the base matches {args.check}, {len(lines)} lines")


if __name__ == "__main__":
    main()

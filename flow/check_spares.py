#!/usr/bin/env python3
"""Reach of the spare cells for a change of given demand."""
import argparse
import math
import re
import sys


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_spares: cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        sys.exit(f"check_spares: {path} has no units or no components")
    units = int(units.group(1))
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    spares = []
    for statement in components.group(1).split(";"):
        found = re.match(r"\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if found and found.group(1).startswith("spare_"):
            spares.append((found.group(1), found.group(2), int(found.group(3)) / units, int(found.group(4)) / units,
                           found.group(5)))
    if not rows or not spares:
        sys.exit(f"check_spares: {path} has no rows or no spare cells")
    return rows, spares


def read_demand(path, level):
    try:
        lines = [line.split() for line in open(path) if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"check_spares: cannot read {path}: {error}")
    if not lines or lines[0][0] != "site":
        sys.exit(f"check_spares: {path} has no header line starting with 'site'")
    header = lines[0]
    for column in (f"x_{level}", f"y_{level}"):
        if column not in header:
            sys.exit(f"check_spares: {path} has no column {column}")
    kinds = [column for column in header[1:] if re.match(r"[A-Z]+\d*x\d+$", column)]
    sites = []
    for words in lines[1:]:
        if len(words) != len(header):
            sys.exit(f"check_spares: unread line in {path}: {' '.join(words)}")
        if words[0] == "total":
            continue
        row = dict(zip(header, words))
        try:
            counts = {kind: int(row[kind]) for kind in kinds if int(row[kind])}
            sites.append((row["site"], float(row[f"x_{level}"]), float(row[f"y_{level}"]), counts))
        except ValueError:
            sys.exit(f"check_spares: unread line in {path}: {' '.join(words)}")
    if not sites:
        sys.exit(f"check_spares: {path} names no site")
    return sites


def kind_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def assign(sites, free, sizes):
    """Give each site's demand the nearest free spares of each kind; return the farthest taken."""
    farthest = (0.0, None, None, None)
    for site, x, y, counts in sites:
        for kind, count in counts.items():
            pool = free.get(kind, [])
            for _ in range(count):
                if not pool:
                    return (math.inf, site, kind, None)
                best = min(range(len(pool)), key=lambda index: math.hypot(pool[index][1] - x, pool[index][2] - y))
                name, sx, sy = pool.pop(best)
                distance = math.hypot(sx - x, sy - y)
                if distance > farthest[0]:
                    farthest = (distance, site, kind, name)
    return farthest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF with the spare islands")
    parser.add_argument("--placed", help="DEF of the stage that placed the spares, which must all be kept as they were")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the spare cells' sizes")
    parser.add_argument("--demand", required=True, help="demand table by site and kind, with each site's place")
    parser.add_argument("--level", required=True, help="level whose place columns to read, such as ssb_tracker")
    parser.add_argument("--limit", type=float, default=20.0, help="farthest spare allowed, in um")
    parser.add_argument("--step", type=float, default=5.0, help="pitch of the second change's places, in um")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        cell = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                cell = words[1]
            elif words[:1] == ["SIZE"] and cell:
                sizes[cell] = (float(words[1]), float(words[3]))
    rows, spares = read_def(args.layout)

    # Every spare kept, unresized, in place and orientation since the stage that placed it
    kept = True
    if args.placed:
        _, placed = read_def(args.placed)
        now = {spare[0]: spare[1:] for spare in spares}
        changed = [spare[0] for spare in placed if now.get(spare[0]) != spare[1:]]
        kept = not changed and len(now) == len(placed)
        print(f"{'PASS' if kept else 'FAIL'}  spares kept: {len(placed) - len(changed)} of {len(placed)} as placed, "
              f"{len(now)} in {args.layout}" + (f"; changed or gone: {', '.join(changed[:5])}" if changed else ""),
              flush=True)
    sites = read_demand(args.demand, args.level)
    free = {}
    for name, master, x, y, _ in spares:
        if master not in sizes:
            sys.exit(f"check_spares: no LEF size for {master}")
        width, height = sizes[master]
        free.setdefault(kind_of(master), []).append((name, x + width / 2, y + height / 2))
    for kind in free:
        free[kind].sort()
    print("check_spares: " + ", ".join(f"{len(cells)} {kind}" for kind, cells in sorted(free.items())), flush=True)

    # Take the first change's spares
    distance, site, kind, name = assign(sites, free, sizes)
    failed = distance > args.limit
    print(f"{'FAIL' if failed else 'PASS'}  first change: farthest spare {distance:.1f} um, {kind} {name} for site {site}",
          flush=True)

    # Place a second change of the same demand wherever each site can land on a row, one site on each point
    # of the grid, the others at their own distance from it
    row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda row: row[1]), sorted(rows, key=lambda row: row[1])[1:])
                     if b[1] > a[1])

    by_height = {}
    for rx, ry, width in rows:
        by_height.setdefault(round(ry / row_height), []).append((rx, rx + width))

    def on_rows(x, y):
        return any(a <= x <= b for a, b in by_height.get(math.floor(y / row_height + 1e-9), ()))

    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] for row in rows)
    y1 = max(row[1] for row in rows) + row_height
    worst = (0.0, None, None, None, None)
    tried = 0
    for anchor in sites:
        y = y0 + args.step / 2
        while y < y1:
            x = x0 + args.step / 2
            while x < x1:
                moved = [(site, sx - anchor[1] + x, sy - anchor[2] + y, counts) for site, sx, sy, counts in sites]
                if all(on_rows(sx, sy) for _, sx, sy, _ in moved):
                    tried += 1
                    result = assign(moved, {kind: list(cells) for kind, cells in free.items()}, sizes)
                    if result[0] > worst[0]:
                        worst = result + ((x, y, anchor[0]),)
                x += args.step
            y += args.step
    if not tried:
        sys.exit("check_spares: the second change found no place on the rows")
    distance, site, kind, name, place = worst
    second_failed = distance > args.limit
    print(f"{'FAIL' if second_failed else 'PASS'}  second change: farthest spare {distance:.1f} um over {tried} places, "
          f"{kind} {name} for site {site} with site {place[2]} at ({place[0]:.1f}, {place[1]:.1f}) um", flush=True)
    if not kept:
        print("check_spares: spare cells were removed, resized or moved")
        sys.exit(1)
    if failed or second_failed:
        print(f"check_spares: a change takes a spare from farther than {args.limit:g} um")
        sys.exit(1)
    print(f"check_spares: both changes find every spare within {args.limit:g} um")


if __name__ == "__main__":
    main()

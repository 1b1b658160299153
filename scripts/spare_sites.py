#!/usr/bin/env python3
"""Sites for the spare-cell groups on a routed DEF"""

import argparse
import re
import sys

ROW_HEIGHT = 270


class DefError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    rows = []
    cells = []
    blockages = []
    wires = []
    section = None
    net_text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((y, x, count, step, words[5]))
                elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "REGIONS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
            elif section == "REGIONS" or (section == "BLOCKAGES" and "PLACEMENT" in words and "SOFT" not in words):
                for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    blockages.append(tuple(int(value) for value in box))
            elif section == "NETS":
                net_text.append(line)
                if line.rstrip().endswith(";"):
                    add_m2_shapes(wires, " ".join(net_text))
                    net_text = []
    if units is None or die is None or not rows or not cells:
        raise DefError("%s lacks units, die area, rows or components" % path)
    return units, die, rows, cells, blockages, wires


def add_m2_shapes(wires, text):
    """M2 segments and the vias that land on M2, as boxes"""
    if "ROUTED" not in text:
        return
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = part.split()
        if not words or words[0] not in ("M1", "M2"):
            continue
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
        via = re.search(r"\)\s+(VIA\w+|via\w+)", part)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if words[0] == "M2" and previous is not None:
                wires.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
            previous = (x, y)
        if via and previous is not None:
            wires.append((previous[0], previous[1], previous[0], previous[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--group", required=True, help="file of 'kind master' lines, one group")
    parser.add_argument("--fillers", nargs="+", required=True)
    parser.add_argument("--radius", type=float, default=6.0, help="search radius around a grid point, um")
    parser.add_argument("--margin", type=int, default=60,
                        help="M2 shapes within this many database units of a cell count against its site")
    parser.add_argument("--distance", type=float, default=0.5, help="distance in um that weighs as one M2 shape")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        with open(args.group) as handle:
            group = [line.split() for line in handle if len(line.split()) == 2]
        units, die, rows, cells, blockages, wires = read_def(args.def_path)
        missing = [master for _kind, master in group if master not in sizes]
        if missing or not group:
            raise DefError("no size for %s" % ", ".join(missing) if missing else "the group is empty")
        for name, master, _x, _y in cells:
            if master not in sizes and master not in args.fillers:
                raise DefError("no size for %s (%s)" % (master, name))
    except (DefError, OSError, ValueError) as error:
        print("spare_sites: %s" % error, file=sys.stderr)
        return 1

    # Sites of each row: free, or taken by a cell or region; and the M2
    # shapes over each site
    fillers = set(args.fillers)
    row_at = {}
    taken = {}
    cover = {}
    for index, (y, x, count, step, _orient) in enumerate(rows):
        row_at.setdefault(y, []).append(index)
        taken[index] = bytearray(count)
        cover[index] = [0] * count

    def sites_of(index, left, right):
        y, x, count, step, _orient = rows[index]
        return max(0, (left - x) // step), min(count, -(-(right - x) // step))

    def rows_over(bottom, top):
        for y in row_at:
            if y < top and y + ROW_HEIGHT > bottom:
                for index in row_at[y]:
                    yield index

    for _name, master, x, y in cells:
        if master in fillers:
            continue
        width = round(sizes[master][0] * units)
        height = round(sizes[master][1] * units)
        for index in rows_over(y, y + height):
            first, last = sites_of(index, x, x + width)
            for site in range(first, last):
                taken[index][site] = 1
    for x0, y0, x1, y1 in blockages:
        for index in rows_over(y0, y1):
            first, last = sites_of(index, x0, x1)
            for site in range(first, last):
                taken[index][site] = 1
    for x0, y0, x1, y1 in wires:
        for index in rows_over(y0 - args.margin, y1 + args.margin):
            first, last = sites_of(index, x0 - args.margin, x1 + args.margin)
            for site in range(first, last):
                cover[index][site] += 1

    # Each group takes the cells' sites one by one, widest first, where the
    # sites are free and the fewest M2 shapes lie over them, near the grid
    # point.
    die_x0, die_y0, die_x1, die_y1 = die
    pitch_x = (die_x1 - die_x0) / args.columns
    pitch_y = (die_y1 - die_y0) / args.rows
    radius = round(args.radius * units)
    order = sorted(range(len(group)), key=lambda item: -sizes[group[item][1]][0])

    def best_site(point_x, point_y, reach, master):
        best = None
        for index in rows_over(point_y - reach, point_y + reach):
            y, x, count, step, orient = rows[index]
            width = -(-round(sizes[master][0] * units) // step)
            first, last = sites_of(index, point_x - reach, point_x + reach)
            for site in range(first, last - width + 1):
                if any(taken[index][site:site + width]):
                    continue
                wires_over = sum(cover[index][max(0, site - 1):site + width + 1])
                distance = abs(x + site * step - point_x) + abs(y - point_y)
                score = wires_over + distance / (units * args.distance)
                if best is None or score < best[0]:
                    best = (score, index, site, width, wires_over)
        return best

    placed = []
    groups = 0
    for column in range(args.columns):
        for row in range(args.rows):
            point_x = round(die_x0 + (column + 0.5) * pitch_x)
            point_y = round(die_y0 + (row + 0.5) * pitch_y)
            if not any(rows[index][1] <= point_x < rows[index][1] + rows[index][2] * rows[index][3]
                       for index in rows_over(point_y, point_y + 1)):
                continue
            spots = {}
            for item in order:
                kind, master = group[item]
                best = None
                reach = radius
                while best is None and reach <= 4 * radius:
                    best = best_site(point_x, point_y, reach, master)
                    reach *= 2
                if best is None:
                    print("spare_sites: no free site for %s within %.1f um of grid point %.2f %.2f"
                          % (master, 4 * args.radius, point_x / units, point_y / units), file=sys.stderr)
                    return 1
                _score, index, site, width, wires_over = best
                for used in range(site, site + width):
                    taken[index][used] = 1
                y, x, _count, step, orient = rows[index]
                spots[item] = (kind, master, x + site * step, y, orient, wires_over)
            for item in range(len(group)):
                placed.append((groups, column, row) + spots[item])
            groups += 1

    with open(args.out, "w") as handle:
        handle.write("# Spare cell sites from scripts/spare_sites.py: group column row kind cell x y orient m2_shapes\n")
        for entry in placed:
            handle.write("%d %d %d %s %s %d %d %s %d\n" % entry)
    print("spare_sites: %d groups of %d cells, %d M2 shapes over them, written to %s"
          % (groups, len(group), sum(entry[-1] for entry in placed), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

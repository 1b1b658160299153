#!/usr/bin/env python3
"""Floorplan survey of a build from its plan, final DEF and first global route."""
import argparse
import collections
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import KINDS, Netlist, read_def, read_lef_pins, read_overflow  # noqa: E402

TOP = 'bachata_knn'
MACROS = ('fakeram_256x64', 'fakeram7_64x28')
CELL_LEFS = ('asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef')
SIGNAL_LAYERS = ('M2', 'M3', 'M4', 'M5', 'M6', 'M7')
EXIT_LAYERS = ('M3', 'M5', 'M7')
EXIT_USES = (0.45, 0.60)
WORST_EDGES = 20
WINDOWS = [
    ('first north pin channel mouth', (124.0, 60.0, 136.0, 88.0)),
    ('west edge strip', (1.0, 40.0, 10.0, 100.0)),
]

# Units and their regions
UNITS = [
    ('lanes', ('g_lane[',), 'west part'),
    ('dispatch', ('u_dispatch',), 'west'),
    ('results', ('u_results',), 'west'),
    ('arbiter', ('u_arbiter',), 'arbiter'),
    ('point crossbar', ('u_point_xbar',), 'channel'),
    ('node crossbar', ('u_node_xbar',), 'arbiter'),
    ('loader', ('u_loader',), 'channel'),
    ('registers', ('u_regs',), 'south'),
    ('counters', ('u_counters',), 'south'),
    ('crossings', ('u_config_cdc', 'u_snapshot_cdc', 'u_reset_sync'), 'south'),
]
# The cells that placement, the clock tree and the repairs add carry no unit
# in their names, so they are counted apart from the top level's own cells.
FLOW_ADDED = re.compile(r'^(rebuffer|hold|remap|clkbuf|clkload|input|output|load_slew|eco\d+_|split|wire|fanout)')
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')


def transform(x, y, orient, width, height):
    flips = {'N': (False, False), 'S': (True, True), 'FN': (True, False), 'FS': (False, True)}
    if orient not in flips:
        raise SystemExit(f'orientation {orient} is not handled')
    flip_x, flip_y = flips[orient]
    return (width - x if flip_x else x), (height - y if flip_y else y)


def place_rect(rect, orient, size):
    (x1, y1), (x2, y2) = (transform(x, y, orient, *size) for x, y in ((rect[0], rect[1]), (rect[2], rect[3])))
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_tech(path):
    layers = {}
    layer = None
    quoted = False
    with open(path) as text:
        for line in text:
            # The quoted LEF58 rules repeat keywords such as PITCH.
            line = line.split('#')[0]
            if line.count('"') % 2:
                quoted = not quoted
                continue
            words = line.replace(';', ' ').split()
            if quoted or not words:
                continue
            if words[0] in ('VIA', 'VIARULE', 'SITE', 'MACRO') and not layer:
                break
            if words[0] == 'LAYER' and len(words) == 2:
                layer = words[1]
                layers[layer] = {}
            elif words[0] == 'END' and words[1:] == [layer]:
                layer = None
            elif layer and words[0] in ('TYPE', 'DIRECTION'):
                layers[layer][words[0]] = words[1]
            elif layer and words[0] == 'PITCH':
                layers[layer]['PITCH'] = [float(word) for word in words[1:3]]
            elif layer and words[0] == 'WIDTH' and len(words) == 2:
                layers[layer]['WIDTH'] = float(words[1])
    routing = {}
    for name, layer in layers.items():
        if layer.get('TYPE') == 'ROUTING':
            # A second pitch is the y pitch, which is the one a horizontal layer's tracks use.
            horizontal = layer['DIRECTION'] == 'HORIZONTAL'
            pitch = layer['PITCH'][-1] if horizontal else layer['PITCH'][0]
            routing[name] = {'horizontal': horizontal, 'pitch': pitch, 'width': layer['WIDTH']}
    return routing


def read_masters(paths):
    masters = {}
    for path in paths:
        name = pin = layer = None
        obstruction = False
        with open(path) as text:
            for line in text:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    masters[name] = {'size': (0.0, 0.0), 'pins': {}, 'obstructions': []}
                elif not name:
                    continue
                elif words[0] == 'END':
                    if words[1:] == [name]:
                        name = None
                    elif words[1:] == [pin]:
                        pin = None
                    obstruction = False
                elif words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                    masters[name]['pins'][pin] = {'use': 'SIGNAL', 'shapes': []}
                elif words[0] == 'OBS':
                    obstruction = True
                elif words[0] == 'USE' and pin:
                    masters[name]['pins'][pin]['use'] = words[1]
                elif words[0] == 'LAYER':
                    layer = words[1]
                elif words[0] == 'RECT':
                    rect = tuple(float(word) for word in words[1:5])
                    if obstruction:
                        masters[name]['obstructions'].append((layer, rect))
                    elif pin:
                        masters[name]['pins'][pin]['shapes'].append((layer, rect))
    return masters


def statements(text):
    """Statements of a DEF section, each on one line."""
    pending = []
    for line in text:
        if line.split()[:1] == ['END']:
            return
        pending.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(pending)
            pending = []


def via_shapes(statement, layers):
    shapes = []
    for layer, *corners in re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
        if layer in layers:
            shapes.append((layer, tuple(int(value) for value in corners)))
    rule = re.search(r'\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) \S+ (\S+).*\+ CUTSPACING (\d+) (\d+)'
                     r'.*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+).*\+ ROWCOL (\d+) (\d+)', statement)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
        width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
        height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
        for layer, enclose_x, enclose_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            half_x, half_y = width // 2 + int(enclose_x), height // 2 + int(enclose_y)
            shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
    return shapes


def supply_shapes(statement, vias, unknown):
    """Wires and vias of a special net, as rectangles by layer."""
    shapes = []
    for piece in re.split(r'\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b', statement)[1:]:
        words = re.sub(r'\+ (SHAPE|STYLE|MASK) \S+', ' ', piece).split()
        layer, half = words[0], int(words[1]) // 2
        points = []
        for point, via in re.findall(r'\(([^)]*)\)|([A-Za-z_]\w*)', ' '.join(words[2:])):
            if point:
                x, y = point.split()[:2]
                points.append((points[-1][0] if x == '*' else int(x), points[-1][1] if y == '*' else int(y)))
            elif via in vias:
                x, y = points[-1]
                shapes.extend((name, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])) for name, rect in vias[via])
            else:
                unknown[via] += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if half:
                across_x, across_y = (half, 0) if x1 == x2 else (0, half)
                shapes.append((layer, (min(x1, x2) - across_x, min(y1, y2) - across_y,
                                       max(x1, x2) + across_x, max(y1, y2) + across_y)))
    return shapes


def read_layout(path, layers):
    """Rows, tracks, gcells, cells and supply shapes of a DEF, read up to its nets."""
    layout = {'rows': [], 'tracks': collections.defaultdict(set), 'components': [], 'supply': [],
              'unknown_vias': collections.Counter()}
    vias = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                layout['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                layout['die'] = [int(value) for value in re.findall(r'-?\d+', line)]
            elif words[0] == 'ROW':
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout['rows'].append((x, y, x + count * step))
            elif words[0] == 'TRACKS':
                start, count, step, layer = int(words[2]), int(words[4]), int(words[6]), words[8]
                layout['tracks'][(layer, words[1])].update(start + index * step for index in range(count))
            elif words[0] == 'GCELLGRID':
                layout[f'gcell_{words[1]}'] = (int(words[4]), int(words[6]))
            elif words[0] == 'VIAS':
                vias = {statement.split()[1]: via_shapes(statement, layers) for statement in statements(text)}
            elif words[0] == 'COMPONENTS':
                for statement in statements(text):
                    place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', statement)
                    if place:
                        name, master = statement.split()[1:3]
                        layout['components'].append((name.replace('\\', ''), master, int(place.group(1)),
                                                     int(place.group(2)), place.group(3)))
            elif words[0] == 'SPECIALNETS':
                for statement in statements(text):
                    layout['supply'].extend(supply_shapes(statement, vias, layout['unknown_vias']))
            elif words[0] == 'NETS':
                break
    return layout


def read_guides(path):
    """Guide boxes by layer, each with the index of its net."""
    names = []
    boxes = collections.defaultdict(list)
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in '()':
                names.append(words[0].replace('\\', ''))
            elif len(words) == 5:
                boxes[words[4]].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), len(names) - 1))
    return names, {layer: numpy.array(found, numpy.int64) for layer, found in boxes.items()}


class Grid:
    def __init__(self, layout):
        (self.columns, self.step), (self.rows, step_y) = layout['gcell_X'], layout['gcell_Y']
        if step_y != self.step:
            raise SystemExit('gcells that are not square are not handled')
        self.die = layout['die']

    def column(self, x):
        return numpy.clip(numpy.asarray(x) // self.step, 0, self.columns - 1)

    def row(self, y):
        return numpy.clip(numpy.asarray(y) // self.step, 0, self.rows - 1)

    def box(self, box, units):
        """Slices of the gcells that a box in um covers."""
        x1, y1, x2, y2 = (round(value * units) for value in box)
        columns = slice(int(self.column(x1)), int(self.column(x2 - 1)) + 1)
        return columns, slice(int(self.row(y1)), int(self.row(y2 - 1)) + 1)

    def bounds(self, horizontal):
        count, end = (self.rows, self.die[3]) if horizontal else (self.columns, self.die[2])
        return numpy.array([index * self.step for index in range(count)] + [end])


def edge_demand(boxes, grid, horizontal):
    """Nets on each gcell's east edge (horizontal layer) or north edge (vertical layer)."""
    if not len(boxes):
        return numpy.zeros((grid.columns, grid.rows), int)
    x1, x2 = grid.column(boxes[:, 0]), grid.column(boxes[:, 2] - 1)
    y1, y2 = grid.row(boxes[:, 1]), grid.row(boxes[:, 3] - 1)
    along, across = (x2 - x1, y2 - y1 + 1) if horizontal else (y2 - y1, x2 - x1 + 1)
    counts = numpy.where(along > 0, along * across, 0)
    owner = numpy.repeat(numpy.arange(len(boxes)), counts)
    offset = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
    if horizontal:
        column, row = x1[owner] + offset % along[owner], y1[owner] + offset // along[owner]
    else:
        column, row = x1[owner] + offset // along[owner], y1[owner] + offset % along[owner]
    # A net whose guides overlap counts once on an edge.
    keys = numpy.unique((boxes[owner, 4] * grid.columns + column) * grid.rows + row)
    demand = numpy.bincount(keys % (grid.columns * grid.rows), minlength=grid.columns * grid.rows)
    return demand.reshape(grid.columns, grid.rows)


def free_tracks(layer, tech, layout, grid, blockers):
    """Tracks of each gcell, and those that no blocker comes near."""
    horizontal = tech[layer]['horizontal']
    coordinates = numpy.array(sorted(layout['tracks'][(layer, 'Y' if horizontal else 'X')]))
    count_along = grid.columns if horizontal else grid.rows
    place_along = grid.column if horizontal else grid.row
    blocked = numpy.zeros((len(coordinates), count_along), bool)
    # A wire on the track keeps its spacing to the shape only beyond the pitch
    # less half a wire.
    reach = round((tech[layer]['pitch'] - tech[layer]['width'] / 2) * layout['units'])
    for rect in blockers:
        if horizontal:
            low, high, start, end = rect[1], rect[3], rect[0], rect[2]
        else:
            low, high, start, end = rect[0], rect[2], rect[1], rect[3]
        first = numpy.searchsorted(coordinates, low - reach, 'right')
        last = numpy.searchsorted(coordinates, high + reach, 'left')
        blocked[first:last, place_along(start):place_along(end - 1) + 1] = True
    edges = numpy.searchsorted(coordinates, grid.bounds(horizontal), 'left')
    running = numpy.vstack([numpy.zeros((1, count_along), int), numpy.cumsum(blocked, axis=0)])
    total = numpy.repeat((edges[1:] - edges[:-1])[:, None], count_along, axis=1)
    free = total - (running[edges[1:]] - running[edges[:-1]])
    return (total.T, free.T) if horizontal else (total, free)


def edge_tracks(free, horizontal):
    """Free tracks of each gcell's east or north edge, the fewer of its two gcells."""
    neighbour = numpy.roll(free, -1, axis=0 if horizontal else 1)
    if horizontal:
        neighbour[-1, :] = free[-1, :]
    else:
        neighbour[:, -1] = free[:, -1]
    return numpy.minimum(free, neighbour)


def rows_area(rows, row_height, box, holes=()):
    def overlap(rect):
        return sum(max(0, min(x2, rect[2]) - max(x1, rect[0])) * max(0, min(y + row_height, rect[3]) - max(y, rect[1]))
                   for x1, y, x2 in rows)
    return overlap(box) - sum(overlap(intersect(box, hole)) for hole in holes)


def intersect(first, second):
    return max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])


def inside(x, y, boxes, holes=()):
    return (any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)
            and not any(hole[0] <= x < hole[2] and hole[1] <= y < hole[3] for hole in holes))


def unit_of(name):
    head = name.split('.')[0]
    for unit, prefixes, _ in UNITS:
        if any(head == prefix or (prefix.endswith('[') and head.startswith(prefix)) for prefix in prefixes):
            return unit
    if '.' not in name and FLOW_ADDED.match(name):
        return 'added by the flow'
    return 'top level'


def area_section(plan, layout, masters, out):
    units = layout['units']
    # Rows of each region
    regions = {name: [tuple(round(value * units) for value in box) for box in region['boxes']]
               for name, region in plan['regions'].items() if region['boxes']}
    # The lanes' part is every row west of the node stacks that no fence holds.
    core = [round(value * units) for value in plan['core']]
    regions['west part'] = [(core[0], core[1], round(plan['opening']['x'][0] * units), core[3])]
    holes = {'west part': regions['west'] + regions['south']}
    row_height = round(plan['row_height'] * units)
    rows = {name: sum(rows_area(layout['rows'], row_height, box, holes.get(name, ())) for box in boxes) / units ** 2
            for name, boxes in regions.items()}

    # Synthesized and placed area
    synthesized = collections.Counter()
    for instance, value in plan['unit_area'].items():
        synthesized[unit_of(instance)] += value
    synthesized['top level'] += plan['top_area']

    placed = collections.Counter()
    placed_inside = collections.Counter()
    region_cells = collections.Counter()
    region_of = {unit: region for unit, _, region in UNITS}
    for name, master, x, y, _ in layout['components']:
        if master.startswith(PHYSICAL) or master in MACROS:
            continue
        width, height = masters[master]['size']
        centre = (x + width * units / 2, y + height * units / 2)
        unit = unit_of(name)
        placed[unit] += width * height
        if unit in region_of and inside(*centre, regions[region_of[unit]], holes.get(region_of[unit], ())):
            placed_inside[unit] += width * height
        for region, boxes in regions.items():
            if inside(*centre, boxes, holes.get(region, ())):
                region_cells[region] += width * height

    # Tables
    out.write('1. Cell area of each unit against the rows of its region (um2)\n\n')
    out.write(f'{"unit":18s} {"region":10s} {"synthesized":>11s} {"placed":>8s} {"rows":>8s} '
              f'{"synth/rows":>10s} {"placed/rows":>11s} {"inside":>7s}\n')
    for unit in [name for name, _, _ in UNITS] + ['top level', 'added by the flow']:
        region = region_of.get(unit)
        synthesized_text = f'{synthesized[unit]:11.1f}' if unit in synthesized else f'{"none":>11s}'
        out.write(f'{unit:18s} {region or "none":10s} {synthesized_text} {placed[unit]:8.1f}')
        if region:
            out.write(f' {rows[region]:8.1f} {synthesized[unit] / rows[region]:10.1%} '
                      f'{placed[unit] / rows[region]:11.1%} {placed_inside[unit] / placed[unit]:7.1%}')
        out.write('\n')
    out.write(f'{"all":29s} {sum(synthesized.values()):11.1f} {sum(placed.values()):8.1f}\n\n')

    out.write(f'{"region":10s} {"fence":>5s} {"rows":>8s} {"cells":>8s} {"density":>8s}  units\n')
    for region, boxes in regions.items():
        fence = 'yes' if plan['regions'].get(region, {}).get('fence') else 'no'
        held = ', '.join(unit for unit, _, name in UNITS if name == region)
        out.write(f'{region:10s} {fence:>5s} {rows[region]:8.1f} {region_cells[region]:8.1f} '
                  f'{region_cells[region] / rows[region]:8.1%}  {held}\n')
    out.write(f'\nThe lanes\' west part is the rows west of the node stacks (x below {plan["opening"]["x"][0]} um) '
              'less the west and south fences. "inside" is the share of a unit\'s placed area whose cells have '
              'their centres in its region, and "cells" is the area of every cell centred in the region, '
              'whatever its unit.\n\n')


def crossing_section(plan, names, guides, netlist, tech, capacity, grid, units, out):
    low, high = (round(value * units) for value in plan['opening']['y'])
    kind_of = {}
    out.write(f'2. Nets whose guides cross the opening, y {plan["opening"]["y"][0]} to {plan["opening"]["y"][1]} um\n')
    for x in plan['opening']['x']:
        line = round(x * units)
        by_layer = {}
        for layer, boxes in sorted(guides.items()):
            # A guide one gcell wide is a via or a pin access, not a wire across.
            crossing = ((boxes[:, 0] < line) & (boxes[:, 2] > line) & (boxes[:, 2] - boxes[:, 0] > grid.step)
                        & (boxes[:, 3] > low) & (boxes[:, 1] < high))
            if crossing.any():
                by_layer[layer] = set(boxes[crossing, 4].tolist())
        every = set().union(*by_layer.values())
        for net in every - set(kind_of):
            kind_of[net] = netlist.kind(names[net])
        out.write(f'\nLine x = {x} um\n')
        out.write(f'{"kind":32s}' + ''.join(f'{layer:>7s}' for layer in by_layer) + f'{"nets":>7s}\n')
        for kind in KINDS:
            counts = [sum(1 for net in nets if kind_of[net] == kind) for nets in by_layer.values()]
            out.write(f'{kind:32s}' + ''.join(f'{count:7d}' for count in counts)
                      + f'{sum(1 for net in every if kind_of[net] == kind):7d}\n')
        out.write(f'{"all":32s}' + ''.join(f'{len(nets):7d}' for nets in by_layer.values()) + f'{len(every):7d}\n')
        column = int(grid.column(line))
        rows = slice(int(grid.row(low)), int(grid.row(high - 1)) + 1)
        free = [int(capacity[layer][1][column, rows].sum()) if layer in capacity and tech[layer]['horizontal'] else 0
                for layer in by_layer]
        out.write(f'{"free tracks":32s}' + ''.join(f'{value:7d}' for value in free) + '\n')
        out.write(f'{"use":32s}' + ''.join(f'{len(nets) / value:7.0%}' if value else f'{"":7s}'
                                            for nets, value in zip(by_layer.values(), free)) + '\n')
    out.write('\nA net counts on a layer when one of its guides there spans more than one gcell across the line. '
              'Free tracks are those of the gcell column that holds the line, over the opening\'s height, as in 3.\n\n')


def demand_section(edges, demand, capacity, tech, grid, units, windows, adjustment, out):
    horizontal = {layer: tech[layer]['horizontal'] for layer in SIGNAL_LAYERS}
    free = {layer: edge_tracks(capacity[layer][1], horizontal[layer]) for layer in SIGNAL_LAYERS}
    typical = ', '.join(f'{numpy.bincount(capacity[layer][0].ravel()).argmax()} on {layer}' for layer in SIGNAL_LAYERS)
    typical = typical.replace(' on', ' tracks on', 1)
    out.write('3. Guide demand against free tracks by layer (demand/free)\n\n')
    out.write(f'{"gcell of a worst edge":30s}' + ''.join(f'{layer:>8s}' for layer in SIGNAL_LAYERS)
              + f'{"router":>9s}{"estimate":>10s}\n')
    for edge in edges:
        across = edge['kind'].startswith('Horizontal')
        column, row = int(grid.column(round(edge['box'][0] * units))), int(grid.row(round(edge['box'][1] * units)))
        label = f'{"H" if across else "V"} ({edge["box"][0]:.2f}, {edge["box"][1]:.2f}) +{edge["overflow"]}'
        cells = [f'{demand[layer][column, row]}/{free[layer][column, row]}' for layer in SIGNAL_LAYERS]
        direction = [layer for layer in SIGNAL_LAYERS if horizontal[layer] == across]
        used = sum(int(demand[layer][column, row]) for layer in direction)
        estimate = sum(int(free[layer][column, row] * (1 - adjustment)) for layer in direction)
        out.write(f'{label:30s}' + ''.join(f'{cell:>8s}' for cell in cells)
                  + f'{edge["usage"]:>5d}/{edge["capacity"]:<3d}{used:>6d}/{estimate:<3d}\n')

    out.write(f'\n{"window":30s}' + ''.join(f'{layer:>8s}' for layer in SIGNAL_LAYERS) + '\n')
    for name, box in windows:
        area = grid.box(box, units)
        used = [int(demand[layer][area].sum()) for layer in SIGNAL_LAYERS]
        tracks = [int(free[layer][area].sum()) for layer in SIGNAL_LAYERS]
        out.write(f'{name} (x {box[0]:g} to {box[2]:g}, y {box[1]:g} to {box[3]:g} um)\n')
        out.write(f'{"  demand":30s}' + ''.join(f'{value:8d}' for value in used) + '\n')
        out.write(f'{"  free":30s}' + ''.join(f'{value:8d}' for value in tracks) + '\n')
        shares = [f'{value / count:8.0%}' if count else f'{"none":>8s}' for value, count in zip(used, tracks)]
        out.write(f'{"  use":30s}' + ''.join(shares) + '\n')
    out.write('\nDemand is the nets whose guides on a layer cross the gcell\'s east edge (M2, M4, M6) or north edge '
              '(M3, M5, M7). A gcell holds ' + typical + '. A track is free on an edge when no supply shape, macro '
              'obstruction or cell obstruction comes within the pitch less half a wire of it in either gcell of '
              'the edge. "router" is the usage and capacity that overflow.rpt gives the edge, and "estimate" is '
              'the same pair from the guides and the free tracks, less the layer adjustment of '
              f'{adjustment:g}. The router counts a clock net on the tree\'s wider rule as three tracks, so its '
              'usage is two above the guides\' count where one crosses. A window\'s figures are sums over its '
              'gcells.\n\n')


def pin_edge(rect, width, height):
    if rect[0] <= 0.001:
        return 'west', (rect[1] + rect[3]) / 2
    if rect[2] >= width - 0.001:
        return 'east', (rect[1] + rect[3]) / 2
    if rect[1] <= 0.001:
        return 'south', (rect[0] + rect[2]) / 2
    return 'north', (rect[0] + rect[2]) / 2


def room_in_front(box, face, boxes, core):
    """Distance from a macro's pin face to the next macro or the core's edge."""
    if face in ('west', 'east'):
        facing = [other for other in boxes if other[1] < box[3] and other[3] > box[1]]
        if face == 'east':
            return min([other[0] for other in facing if other[0] >= box[2]] + [core[2]]) - box[2]
        return box[0] - max([other[2] for other in facing if other[2] <= box[0]] + [core[0]])
    facing = [other for other in boxes if other[0] < box[2] and other[2] > box[0]]
    if face == 'north':
        return min([other[1] for other in facing if other[1] >= box[3]] + [core[3]]) - box[3]
    return box[1] - max([other[3] for other in facing if other[3] <= box[1]] + [core[1]])


def pin_section(layout, masters, tech, capacity, plan, grid, out):
    units = layout['units']
    out.write('4. Macro pin faces\n\n')
    out.write(f'{"master":16s} {"edge":6s} {"layer":6s} {"pins":>5s} {"span (um)":>16s} {"pitch":>7s} {"least":>7s}\n')
    # Pin edges of the masters
    faces = {}
    for master in MACROS:
        width, height = masters[master]['size']
        by_edge = collections.defaultdict(list)
        for pin in masters[master]['pins'].values():
            if pin['use'] not in ('POWER', 'GROUND'):
                layer, rect = pin['shapes'][0]
                edge, position = pin_edge(rect, width, height)
                by_edge[(edge, layer)].append(position)
        for (edge, layer), positions in sorted(by_edge.items()):
            positions.sort()
            steps, counts = numpy.unique(numpy.round(numpy.diff(positions), 3), return_counts=True)
            out.write(f'{master:16s} {edge:6s} {layer:6s} {len(positions):5d} '
                      f'{positions[0]:7.3f} to {positions[-1]:6.3f} {steps[counts.argmax()]:7.3f} {steps.min():7.3f}\n')
            faces.setdefault(master, (edge, len(positions)))

    # Placed macros
    placed = [component for component in layout['components'] if component[1] in MACROS]
    boxes = [(x / units, y / units, x / units + masters[master]['size'][0], y / units + masters[master]['size'][1])
             for _, master, x, y, _ in placed]
    out.write(f'\n{"instance":30s} {"master":16s} {"orient":6s} {"x":>8s} {"y":>8s} {"pins face":>9s} {"room":>7s}\n')
    for (name, master, x, y, orient), box in zip(placed, boxes):
        width, height = masters[master]['size']
        probe = {'west': (0, height / 2), 'east': (width, height / 2),
                 'south': (width / 2, 0), 'north': (width / 2, height)}[faces[master][0]]
        face = pin_edge((*transform(*probe, orient, width, height),) * 2, width, height)[0]
        room = room_in_front(box, face, [other for other in boxes if other is not box], plan['core'])
        out.write(f'{name:30s} {master:16s} {orient:6s} {x / units:8.3f} {y / units:8.3f} {face:>9s} {room:7.3f}\n')

    # Channel width for the pins
    per_um = sum(1 / tech[layer]['pitch'] for layer in EXIT_LAYERS)
    out.write(f'\nWidth in um for the pins to leave on {", ".join(EXIT_LAYERS)} ({per_um:.2f} tracks per um)\n\n')
    out.write(f'{"master":16s} {"pins":>5s}' + ''.join(f'{f"one at {use:.0%}":>12s}{f"two at {use:.0%}":>12s}'
                                                  for use in EXIT_USES) + '\n')
    for master in MACROS:
        pins = faces[master][1]
        out.write(f'{master:16s} {pins:5d}' + ''.join(f'{pins / per_um / use:12.2f}{2 * pins / per_um / use:12.2f}'
                                                      for use in EXIT_USES) + '\n')
    out.write(f'\n{"pin channel (plan)":44s}' + ''.join(f'{layer:>7s}' for layer in EXIT_LAYERS) + f'{"pins":>7s}\n')
    for channel in plan['pin_channels']:
        columns, rows = grid.box(channel, units)
        middle = (rows.start + rows.stop) // 2
        free = [int(capacity[layer][1][columns, middle].sum()) for layer in EXIT_LAYERS]
        label = f'x {channel[0]:g} to {channel[2]:g}, y {channel[1]:g} to {channel[3]:g}'
        out.write(f'{label:44s}' + ''.join(f'{value:7d}' for value in free) + f'{2 * faces[MACROS[0]][1]:7d}\n')
    out.write(f'\nThe plan\'s pin channels are {plan["channel_width"]} um wide, and each takes the pin faces of two '
              'point banks. The last table gives the free vertical tracks across each channel in its middle gcell '
              'row, over whole gcells, so a little more than the channel\'s width.\n')


def read_adjustment(path):
    with open(path) as text:
        match = re.search(r'^set layer_adjustment ([\d.]+)', text.read(), re.MULTILINE)
    return float(match.group(1)) if match else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('build', help='build folder with floorplan/, final/ and congestion/')
    parser.add_argument('--out', required=True, help='text report')
    parser.add_argument('--settings', default='flow/settings.tcl')
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    tech = read_tech(os.path.join(lef_dir, 'asap7_tech_1x_201209.lef'))
    lef_files = [os.path.join(lef_dir, name) for name in CELL_LEFS + tuple(f'{master}.lef' for master in MACROS)]
    masters = read_masters(lef_files)
    with open(os.path.join(args.build, 'floorplan', 'plan.json')) as text:
        plan = json.load(text)
    layout = read_layout(os.path.join(args.build, 'final', f'{TOP}.def'), tech)
    units = layout['units']
    grid = Grid(layout)

    # Blockages by layer
    blockers = collections.defaultdict(list)
    for layer, rect in layout['supply']:
        blockers[layer].append(rect)
    for _, master, x, y, orient in layout['components']:
        for layer, rect in masters[master]['obstructions']:
            if layer in SIGNAL_LAYERS:
                placed = place_rect(rect, orient, masters[master]['size'])
                blockers[layer].append((x + round(placed[0] * units), y + round(placed[1] * units),
                                        x + round(placed[2] * units), y + round(placed[3] * units)))
    capacity = {layer: free_tracks(layer, tech, layout, grid, blockers[layer]) for layer in SIGNAL_LAYERS}

    # Guides and net kinds
    congestion = os.path.join(args.build, 'congestion')
    names, guides = read_guides(os.path.join(congestion, 'route.guide'))
    demand = {layer: edge_demand(guides.get(layer, numpy.zeros((0, 5), int)), grid, tech[layer]['horizontal'])
              for layer in SIGNAL_LAYERS}
    netlist = Netlist(read_def(os.path.join(congestion, 'routed_globally.def')), read_lef_pins(lef_files))
    edges = read_overflow(os.path.join(congestion, 'overflow.rpt'))
    worst = sorted(edges, key=lambda edge: (-edge['overflow'], edge['box']))[:WORST_EDGES]
    opening = (plan['opening']['x'][0], plan['opening']['y'][0], plan['opening']['x'][1], plan['opening']['y'][1])

    # Report
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as out:
        out.write(f'Floorplan survey of {os.path.abspath(args.build)}\n\n')
        area_section(plan, layout, masters, out)
        crossing_section(plan, names, guides, netlist, tech, capacity, grid, units, out)
        demand_section(worst, demand, capacity, tech, grid, units, [('opening', opening)] + WINDOWS,
                       read_adjustment(args.settings), out)
        pin_section(layout, masters, tech, capacity, plan, grid, out)
        if layout['unknown_vias']:
            out.write(f'\nSupply vias of unknown shape, left out: {dict(layout["unknown_vias"])}\n')
    with open(args.out) as text:
        print(text.read(), end='')


if __name__ == '__main__':
    main()

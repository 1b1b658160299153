#!/usr/bin/env python3
"""Congestion map of a global route and the kinds of net on its overflowing edges."""
import argparse
import collections
import os
import re
import struct
import zlib

import numpy

BUFFER = re.compile(r'^(BUF|HB|CKINV|INV)')
CLOCK_PINS = {'CLK', 'clk'}
SCAN_PINS = {'SI', 'SE'}
KINDS = [
    'clock',
    'scan',
    'lane request and grant',
    'point crossbar data and select',
    'node crossbar',
    'bank address and write data',
    'broadcast to lanes',
    'lane internal',
    'other',
]
UNIT_COLOURS = {
    'u_arbiter': (255, 40, 40),
    'u_point_xbar': (255, 160, 0),
    'u_node_xbar': (255, 0, 255),
    'u_loader': (0, 220, 220),
    'lane': (70, 110, 200),
    'descent': (120, 220, 90),
    'other': (150, 150, 150),
}


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    masters[name] = {'size': (0.0, 0.0), 'pins': {}}
                elif name and words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'PIN':
                    pin = words[1]
                elif name and pin and words[0] == 'DIRECTION':
                    masters[name]['pins'][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {'components': {}, 'nets': {}, 'clock_nets': set()}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    design['units'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    design['die'] = [int(value) for value in re.findall(r'-?\d+', line)]
                elif words[0] in ('COMPONENTS', 'NETS'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(';'):
                continue
            text_line = ' '.join(statement)
            statement = []
            if not text_line.startswith('-'):
                continue
            name = text_line.split()[1].replace('\\', '')
            if section == 'COMPONENTS':
                place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', text_line)
                if place:
                    design['components'][name] = (text_line.split()[2], int(place.group(1)), int(place.group(2)),
                                                  place.group(3))
            else:
                head = text_line.split('+')[0]
                design['nets'][name] = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
                if '+ USE CLOCK' in text_line:
                    design['clock_nets'].add(name)
    return design


def read_overflow(path):
    edges = []
    with open(path) as text:
        body = text.read()
    for block in body.split('violation type:')[1:]:
        kind = block.split('\n')[0].strip()
        nets = [name.replace('\\', '') for name in re.findall(r'net:(\S+)', block)]
        numbers = re.search(r'capacity:(\d+) usage:(\d+) congestion:(\d+)', block)
        rect = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', block)
        edges.append({'kind': kind, 'nets': nets, 'capacity': int(numbers.group(1)), 'usage': int(numbers.group(2)),
                      'overflow': int(numbers.group(3)), 'box': [float(value) for value in rect.groups()]})
    return edges


def unit_of(instance):
    if instance == 'PIN':
        return 'port'
    parts = instance.split('.')
    if parts[0].startswith('g_lane['):
        return '.'.join(parts[:3]) if len(parts) > 3 else '.'.join(parts[:2])
    if '.' in instance:
        return parts[0]
    return 'top'


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, connections in design['nets'].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == 'PIN':
                    continue
                master = design['components'].get(instance, (None,))[0]
                direction = masters.get(master, {'pins': {}})['pins'].get(pin)
                if direction == 'OUTPUT':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_buffer(self, instance):
        master = self.design['components'].get(instance, ('',))[0]
        return bool(BUFFER.match(master))

    def endpoints(self, net):
        """Pins that a net reaches through buffers and inverters, both ways."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in self.design['nets'].get(current, []):
                if instance != 'PIN' and self.is_buffer(instance):
                    master = self.design['components'][instance][0]
                    for other in self.masters[master]['pins']:
                        stack.append(self.net_of.get((instance, other)))
                else:
                    found.add((instance, pin))
        return found

    def kind(self, net):
        if net in self.design['clock_nets'] or net.startswith('clknet'):
            return 'clock'
        ends = self.endpoints(net)
        pins = {pin for _, pin in ends}
        if pins & CLOCK_PINS and len(ends) > 2 and all(pin in CLOCK_PINS or pin in ('GCLK', 'Y') for pin in pins):
            return 'clock'
        # A flop's output also feeds the next flop of its chain, so the scan
        # input counts only where it is the net's one load.
        if any(instance == 'PIN' and pin.startswith('scan') for instance, pin in ends) or 'SE' in pins:
            return 'scan'
        functional = {(instance, pin) for instance, pin in ends if pin != 'SI'}
        if len(functional) <= 1:
            return 'scan'
        ends = functional
        units = {unit_of(instance) for instance, _ in ends}
        lanes = {unit.split('.')[0] for unit in units if unit.startswith('g_lane[')}
        if 'u_point_xbar' in units:
            return 'point crossbar data and select'
        if 'u_node_xbar' in units or (lanes and any(unit.startswith('g_node_bank') and pin.startswith('rd_out')
                                                    for unit, pin in ((unit_of(i), p) for i, p in ends))):
            return 'node crossbar'
        if any(unit.startswith(('g_point_bank', 'g_node_bank')) for unit in units):
            return 'bank address and write data'
        # Synthesis flattens most of the arbiter's logic into the top level,
        # whose cells carry no unit name.
        if lanes and units & {'u_arbiter', 'top'}:
            return 'lane request and grant'
        if len(lanes) > 1 and units & {'u_loader', 'u_dispatch'}:
            return 'broadcast to lanes'
        if len(lanes) == 1 and units <= {unit for unit in units if unit.startswith('g_lane[')}:
            return 'lane internal'
        return 'other'

    def lane_units(self, net):
        ends = self.endpoints(net)
        return sorted({unit_of(instance) for instance, _ in ends if instance.startswith('g_lane[')})


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack('>I', len(data)) + tag + data + struct.pack('>I', zlib.crc32(tag + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def heat(ratio):
    """Blue below half use, then green, yellow and red at full use."""
    stops = [(0.0, (20, 20, 60)), (0.5, (30, 60, 160)), (0.75, (40, 170, 90)), (0.9, (230, 210, 40)),
             (1.0, (240, 60, 30))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


class Canvas:
    def __init__(self, width_um, height_um, scale):
        self.scale = scale
        self.height_um = height_um
        self.image = numpy.zeros((int(round(height_um * scale)) + 1, int(round(width_um * scale)) + 1, 3), numpy.uint8)

    def pixels(self, x1, y1, x2, y2):
        height = self.image.shape[0]
        left = max(0, int(x1 * self.scale))
        right = min(self.image.shape[1], max(left + 1, int(round(x2 * self.scale))))
        top = max(0, height - int(round(y2 * self.scale)))
        bottom = min(height, max(top + 1, height - int(y1 * self.scale)))
        return top, bottom, left, right

    def fill(self, box, colour, alpha=1.0):
        top, bottom, left, right = self.pixels(*box)
        region = self.image[top:bottom, left:right].astype(float)
        self.image[top:bottom, left:right] = (region * (1 - alpha) + numpy.array(colour) * alpha).astype(numpy.uint8)

    def outline(self, box, colour, width=1):
        top, bottom, left, right = self.pixels(*box)
        self.image[top:min(bottom, top + width), left:right] = colour
        self.image[max(top, bottom - width):bottom, left:right] = colour
        self.image[top:bottom, left:min(right, left + width)] = colour
        self.image[top:bottom, max(left, right - width):right] = colour


def cell_colour(name):
    unit = unit_of(name)
    if unit in UNIT_COLOURS:
        return UNIT_COLOURS[unit]
    if unit.endswith('u_descent'):
        return UNIT_COLOURS['descent']
    if unit.startswith('g_lane['):
        return UNIT_COLOURS['lane']
    return UNIT_COLOURS['other']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--folder', required=True, help='output folder of flow/congestion.tcl')
    parser.add_argument('--out', help='picture, by default congestion.png in the folder')
    parser.add_argument('--scale', type=float, default=6.0, help='pixels per um')
    parser.add_argument('--worst', type=int, default=10, help='edges listed net by net')
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    masters = read_lef_pins([os.path.join(lef_dir, name) for name in (
        'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        'fakeram_256x64.lef', 'fakeram7_64x28.lef')])
    design = read_def(os.path.join(args.folder, 'routed_globally.def'))
    edges = read_overflow(os.path.join(args.folder, 'overflow.rpt'))
    netlist = Netlist(design, masters)
    units = design['units']
    die = [value / units for value in design['die']]

    # Kinds of net on the overflowing edges
    report = open(os.path.join(args.folder, 'congestion_nets.rpt'), 'w')
    total = sum(edge['overflow'] for edge in edges)
    report.write(f'{len(edges)} entries in the overflow report, {total} tracks over\n\n')
    crossings = collections.Counter()
    nets_by_kind = collections.defaultdict(set)
    lanes_seen = collections.Counter()
    kind_of = {}
    for edge in edges:
        for net in edge['nets']:
            if net not in kind_of:
                kind_of[net] = netlist.kind(net)
            crossings[kind_of[net]] += 1
            nets_by_kind[kind_of[net]].add(net)
            if kind_of[net] == 'lane internal':
                for unit in netlist.lane_units(net):
                    lanes_seen[unit] += 1
    report.write(f'{"kind":34s} {"nets":>6s} {"crossings":>10s}\n')
    for kind in KINDS:
        report.write(f'{kind:34s} {len(nets_by_kind[kind]):6d} {crossings[kind]:10d}\n')
    if lanes_seen:
        report.write('\nLane units of the lane internal nets, by crossings\n')
        for unit, count in lanes_seen.most_common(12):
            report.write(f'  {unit:32s} {count:6d}\n')
    if edges:
        xs = [value for edge in edges for value in (edge['box'][0], edge['box'][2])]
        ys = [value for edge in edges for value in (edge['box'][1], edge['box'][3])]
        report.write(f'\nOverflowing edges lie within x {min(xs):.1f} to {max(xs):.1f} um, '
                     f'y {min(ys):.1f} to {max(ys):.1f} um\n')
    worst = sorted(edges, key=lambda edge: (-edge['overflow'], edge['box']))[:args.worst]
    report.write(f'\nWorst {len(worst)} edges\n')
    for edge in worst:
        box = edge['box']
        counts = collections.Counter(kind_of[net] for net in edge['nets'])
        report.write(f'\n{edge["kind"]} at ({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f}), '
                     f'capacity {edge["capacity"]}, usage {edge["usage"]}, over by {edge["overflow"]}\n')
        for kind in KINDS:
            if counts[kind]:
                names = sorted(net for net in edge['nets'] if kind_of[net] == kind)
                report.write(f'  {kind:34s} {counts[kind]:3d}  {" ".join(names)}\n')
    report.close()

    # Placement by unit
    width, height = die[2] - die[0], die[3] - die[1]
    placement = Canvas(width, height, args.scale)
    for name, (master, x, y, orient) in design['components'].items():
        size = masters.get(master, {'size': (0.0, 0.0)})['size']
        if orient in ('E', 'W', 'FE', 'FW'):
            size = (size[1], size[0])
        box = (x / units, y / units, x / units + size[0], y / units + size[1])
        if master.startswith('fakeram'):
            placement.fill(box, (90, 90, 90))
            placement.outline(box, (230, 230, 230))
        elif not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            placement.fill(box, cell_colour(name))

    # Use of each gcell, the more loaded direction
    congestion = Canvas(width, height, args.scale)
    with open(os.path.join(args.folder, 'gcells.tsv')) as text:
        rows = [line.split('\t') for line in text.read().splitlines()[1:]]
    xs = sorted({float(row[0]) for row in rows})
    ys = sorted({float(row[1]) for row in rows})
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
    for row in rows:
        x, y, h_capacity, h_usage, v_capacity, v_usage = (float(value) for value in row)
        ratios = [usage / capacity for capacity, usage in ((h_capacity, h_usage), (v_capacity, v_usage)) if capacity]
        congestion.fill((x, y, x + step_x, y + step_y), heat(max(ratios) if ratios else 1.0))
    for name, (master, x, y, orient) in design['components'].items():
        if master.startswith('fakeram'):
            size = masters[master]['size']
            congestion.outline((x / units, y / units, x / units + size[0], y / units + size[1]), (230, 230, 230))
    for edge in edges:
        x1, y1, x2, y2 = edge['box']
        congestion.outline((x1 - 0.3, y1 - 0.3, x2 + 0.3, y2 + 0.3), (255, 255, 255), 2)
        congestion.fill(edge['box'], (255, 0, 0))

    gap = numpy.full((8, placement.image.shape[1], 3), 255, numpy.uint8)
    write_png(args.out or os.path.join(args.folder, 'congestion.png'),
              numpy.concatenate([placement.image, gap, congestion.image]))
    print(open(os.path.join(args.folder, 'congestion_nets.rpt')).read().split('\nWorst')[0])


if __name__ == '__main__':
    main()

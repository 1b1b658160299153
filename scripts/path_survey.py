#!/usr/bin/env python3
"""Setup paths after the clock tree, by class, from flow/path_survey.tcl's reports."""
import argparse
import collections
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import Canvas, cell_colour, read_def, read_lef_pins, write_png  # noqa: E402

PS = 1e12
POINT_BANK = 'fakeram_256x64'
NODE_BANK = 'fakeram7_64x28'

# Classes in the order of the record, each with the colour of its path in the
# picture
CLASSES = [
    ('lane descent', (0, 255, 0)),
    ('node SRAM read into descent', (0, 200, 255)),
    ('descent to node SRAM address', (0, 120, 255)),
    ('distance', (255, 255, 0)),
    ('top-four merge', (255, 140, 0)),
    ('fourth-best bound to scanner', (255, 60, 180)),
    ('scanner', (200, 120, 255)),
    ('descent to scanner', (150, 255, 150)),
    ('scanner to point SRAM address', (255, 0, 255)),
    ('arbiter grant', (255, 0, 0)),
    ('point SRAM read', (0, 255, 255)),
    ('point crossbar', (255, 200, 200)),
    ('node crossbar', (200, 200, 255)),
    ('lane result register', (180, 180, 0)),
    ('result port', (255, 255, 255)),
    ('query port', (230, 230, 230)),
    ('load port', (210, 210, 210)),
    ('clock-gate enable', (255, 100, 100)),
    ('result collector', (160, 255, 255)),
    ('dispatcher', (255, 220, 120)),
    ('counters', (120, 120, 255)),
    ('configuration', (255, 160, 255)),
    ('crossing or reset', (128, 128, 128)),
    ('other', (100, 100, 100)),
]
COLOURS = dict(CLASSES)


def instance_of(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else None


def unit_of(instance):
    """Unit of an instance path: lane units keep their lane index."""
    if instance is None:
        return 'port'
    parts = instance.split('.')
    if parts[0].startswith('g_lane[') and len(parts) > 2:
        return parts[2] if len(parts) > 3 else 'lane'
    if parts[0].startswith('g_point_bank'):
        return 'point bank'
    if parts[0].startswith('g_node_bank'):
        return 'node bank'
    if len(parts) > 1:
        return parts[0]
    return 'top'


def lane_of(instance):
    match = re.match(r'g_lane\[(\d+)\]', instance or '')
    return int(match.group(1)) if match else None


def classify(check):
    start, end = check['startpoint'], check['endpoint']
    start_instance, end_instance = instance_of(start), instance_of(end)
    start_unit, end_unit = unit_of(start_instance), unit_of(end_instance)
    path = check['source_path']
    start_cell = path[0]['cell'] if path else ''
    end_cell = path[-1]['cell'] if path else ''
    through = {unit_of(instance_of(step['pin'])) for step in path}
    if check['path_group'] != 'clk':
        return 'crossing or reset'
    if end_cell.startswith('ICG'):
        return 'clock-gate enable'
    for port in (start, end):
        if '/' not in port:
            name = port.split('[')[0]
            if name.startswith('result'):
                return 'result port'
            if name.startswith('query'):
                return 'query port'
            if name.startswith('load'):
                return 'load port'
            return 'other'
    if start_cell == NODE_BANK:
        return 'node SRAM read into descent' if end_unit == 'u_descent' else 'node crossbar'
    if start_cell == POINT_BANK:
        return 'point SRAM read'
    if end_cell == NODE_BANK:
        return 'descent to node SRAM address'
    if end_cell == POINT_BANK:
        return 'scanner to point SRAM address'
    request = re.search(r'\.(point_req|node_req)', start_instance or '')
    if start_unit == 'u_arbiter' or (request and (lane_of(end_instance) != lane_of(start_instance)
                                                  or end_unit not in ('u_scan', 'u_descent'))):
        return 'arbiter grant'
    if 'u_point_xbar' in (start_unit, end_unit):
        return 'point crossbar'
    if 'u_node_xbar' in (start_unit, end_unit):
        return 'node crossbar'
    pair = (start_unit, end_unit)
    lane_pairs = {
        ('u_descent', 'u_descent'): 'lane descent',
        ('u_distance', 'u_distance'): 'distance',
        ('u_distance', 'u_top4'): 'top-four merge',
        ('u_top4', 'u_top4'): 'top-four merge',
        ('u_top4', 'u_scan'): 'fourth-best bound to scanner',
        ('u_scan', 'u_scan'): 'scanner',
        ('u_descent', 'u_scan'): 'descent to scanner',
    }
    if pair in lane_pairs:
        return lane_pairs[pair]
    if end_unit == 'lane':
        return 'lane result register'
    if end_unit == 'u_results' or start_unit == 'u_results':
        return 'result collector'
    if end_unit == 'u_dispatch':
        return 'dispatcher'
    if end_unit == 'u_counters':
        return 'counters'
    if start_unit == 'top' and re.match(r'cfg_', start_instance or ''):
        return 'configuration'
    if 'u_arbiter' in through:
        return 'arbiter grant'
    return 'other'


def read_endpoints(path):
    """Worst setup slack of every endpoint, in ps, by path group."""
    slacks = collections.defaultdict(list)
    group = None
    with open(path) as text:
        for line in text:
            header = re.match(r'max_delay/setup group (\S+)', line)
            if header:
                group = header.group(1)
                continue
            match = re.search(r'\s(-?[\d.]+) \((MET|VIOLATED)\)\s*$', line)
            if match and group:
                slacks[group].append(float(match.group(1)))
    return slacks


def histogram(slacks, step, top):
    low = step * int(numpy.floor(min(slacks) / step))
    rows = []
    edge = low
    while edge < top:
        count = sum(1 for slack in slacks if edge <= slack < edge + step)
        rows.append((f'{edge:+.0f} to {edge + step:+.0f}', count))
        edge += step
    rows.append((f'{top:+.0f} and above', sum(1 for slack in slacks if slack >= top)))
    return rows


def sram_share(check):
    """Access time of the launching macro and its share of the data path, in ps."""
    clock_pin = check['source_clock_path'][-1]
    output = check['source_path'][0]
    if output['cell'] not in (POINT_BANK, NODE_BANK) or clock_pin['cell'] != output['cell']:
        return None
    access = (output['arrival'] - clock_pin['arrival']) * PS
    data = (check['data_arrival_time'] - clock_pin['arrival']) * PS
    return access, data


def steps_of(check):
    """Delay, arrival, pin and cell of each step of the data path, in ps."""
    lines = []
    path = check['source_path']
    previous = path[0]['arrival']
    for step in path:
        delay = (step['arrival'] - previous) * PS
        previous = step['arrival']
        lines.append((delay, step['arrival'] * PS, step['pin'], step['cell']))
    return lines


def draw(design, masters, worst, out, scale):
    units = design['units']
    die = [value / units for value in design['die']]
    canvas = Canvas(die[2] - die[0], die[3] - die[1], scale)
    for name, (master, x, y, orient) in design['components'].items():
        size = masters.get(master, {'size': (0.0, 0.0)})['size']
        if orient in ('E', 'W', 'FE', 'FW'):
            size = (size[1], size[0])
        box = (x / units, y / units, x / units + size[0], y / units + size[1])
        if master.startswith('fakeram'):
            canvas.fill(box, (70, 70, 70))
            canvas.outline(box, (200, 200, 200))
        elif not master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            canvas.fill(box, tuple(value // 3 for value in cell_colour(name)))

    # Worst path of each class, pin to pin, with a box at its start
    for name, check in worst.items():
        colour = COLOURS[name]
        points = [(step['x'] * 1e6, step['y'] * 1e6) for step in check['source_path']]
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            steps = max(2, int(max(abs(x2 - x1), abs(y2 - y1)) * scale * 2))
            for share in numpy.linspace(0.0, 1.0, steps):
                x = x1 + (x2 - x1) * share
                y = y1 + (y2 - y1) * share
                canvas.fill((x - 0.25, y - 0.25, x + 0.25, y + 0.25), colour)
        x, y = points[0]
        canvas.outline((x - 1.2, y - 1.2, x + 1.2, y + 1.2), colour, 2)
        x, y = points[-1]
        canvas.fill((x - 0.9, y - 0.9, x + 0.9, y + 0.9), colour)
    write_png(out, canvas.image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--folder', required=True, help='output folder of flow/path_survey.tcl')
    parser.add_argument('--sdc', required=True, help='functional constraints that the folder was timed with')
    parser.add_argument('--picture', help='placement with the worst path of each class')
    parser.add_argument('--scale', type=float, default=6.0, help='pixels per um')
    args = parser.parse_args()

    with open(args.sdc) as text:
        args.period = float(re.search(r'create_clock -name clk -period ([\d.]+)', text.read()).group(1))
    print(f'clk period {args.period} ps ({args.sdc})')
    endpoints = read_endpoints(os.path.join(args.folder, 'endpoints.rpt'))
    with open(os.path.join(args.folder, 'near.json')) as text:
        checks = json.load(text)['checks']

    # Endpoints
    every = [slack for group in endpoints.values() for slack in group]
    failing = [slack for slack in every if slack < 0]
    print(f'endpoints {len(every)}, failing {len(failing)}, WNS {min(every):+.2f} ps, TNS {sum(failing):+.1f} ps')
    for group, slacks in sorted(endpoints.items()):
        group_failing = [slack for slack in slacks if slack < 0]
        print(f'  group {group:13s} endpoints {len(slacks):6d}, failing {len(group_failing):5d}, '
              f'worst {min(slacks):+8.2f} ps, TNS {sum(group_failing):+9.1f} ps')
    print('\nclk endpoints by setup slack (ps)')
    for label, count in histogram(endpoints['clk'], 20, 200):
        print(f'  {label:>16s} {count:6d}')

    # Classes of the paths within 50 ps of failing
    by_class = collections.defaultdict(list)
    for check in checks:
        by_class[classify(check)].append(check)
    print(f'\npaths within 50 ps of failing: {len(checks)}\n')
    print(f'{"class":32s} {"paths":>6s} {"failing":>8s} {"worst":>8s} {"TNS":>9s} {"closes at":>10s} {"GHz":>6s}')
    worst = {}
    for name, _ in CLASSES:
        paths = by_class.get(name)
        if not paths:
            continue
        slacks = [check['slack'] * PS for check in paths]
        worst[name] = min(paths, key=lambda check: check['slack'])
        period = args.period - min(slacks)
        print(f'{name:32s} {len(paths):6d} {sum(1 for slack in slacks if slack < 0):8d} {min(slacks):+8.2f} '
              f'{sum(slack for slack in slacks if slack < 0):+9.1f} {period:10.1f} {1000.0 / period:6.3f}')

    # SRAM reads and writes
    print('\nWorst SRAM paths (access and setup from the typical-only Liberty, with the SDC derates)')
    for kind in ('point', 'node'):
        for direction, label in (('read', 'out of'), ('write', 'into')):
            with open(os.path.join(args.folder, f'{kind}_{direction}.json')) as text:
                check = json.load(text)['checks'][0]
            line = f'  {label:6s} {kind} banks: {check["startpoint"]} -> {check["endpoint"]}, slack {check["slack"] * PS:+7.2f} ps'
            share = sram_share(check)
            if share:
                access, data = share
                line += (f', access {access:.1f} ps of a data path of {data:.1f} ps ({100 * access / data:.0f}%, '
                         f'{100 * access / args.period:.0f}% of the period)')
            if check['source_path'][-1]['cell'] in (POINT_BANK, NODE_BANK):
                line += f', macro setup {check["margin"] * PS:.1f} ps'
            print(line)

    # Worst path of each class
    for name, check in worst.items():
        print(f'\n{name}: {check["startpoint"]} -> {check["endpoint"]}, slack {check["slack"] * PS:+.2f} ps, '
              f'arrival {check["data_arrival_time"] * PS:.1f}, required {check["required_time"] * PS:.1f}')
        steps = steps_of(check)
        wire = 0.0
        outputs = []
        for (delay, _, pin, cell), (_, _, before, _) in zip(steps[1:], steps):
            if instance_of(pin) is not None and instance_of(pin) == instance_of(before):
                outputs.append((delay, cell))
            else:
                wire += delay
        slvt = sum(1 for _, cell in outputs if cell.endswith('_SL'))
        delay_cells = sum(delay for delay, cell in outputs if cell.startswith('HB'))
        print(f'  {len(outputs)} cells on the path, {slvt} of them SLVT, {wire:.1f} ps in nets, '
              f'{delay_cells:.1f} ps in HB delay cells')
        for delay, arrival, pin, cell in steps:
            print(f'  {delay:7.1f} {arrival:7.1f}  {pin} ({cell})')

    if args.picture:
        lef_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
        masters = read_lef_pins([os.path.join(lef_dir, name) for name in (
            'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
            'fakeram_256x64.lef', 'fakeram7_64x28.lef')])
        design = read_def(os.path.join(args.folder, 'layout.def'))
        draw(design, masters, worst, args.picture, args.scale)
        print('\npicture colours')
        for name in worst:
            print(f'  {name:32s} {COLOURS[name]}')


if __name__ == '__main__':
    main()

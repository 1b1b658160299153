#!/usr/bin/env python3
"""Floorplan of bachata_knn from the macro LEFs and the synthesized netlist."""
import argparse
import collections
import json
import math
import os
import re

# Units by region
# The counters sit with the register block, because their 256-bit snapshot
# goes there and only a few event wires come from the lanes.
REGION_UNITS = {
    'channel': ['knn_arbiter', 'knn_point_xbar', 'knn_node_xbar', 'knn_loader'],
    'west': ['knn_dispatch', 'knn_results'],
    'south': ['knn_regs', 'knn_cdc_handshake', 'knn_sync', 'knn_counters'],
    'lanes': ['knn_lane'],
}
POINT_BANK = 'fakeram_256x64'
NODE_BANK = 'fakeram7_64x28'
CLOCK_AND_RESET_PORTS = ['clk', 'hclk', 'rst_n', 'hresetn']

INSTANCE = re.compile(r'^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;')


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r'^set\s+(\w+)\s+(\{[^$\[]*\}|[^\s$\[{]+)\s*$', line)
            if not match:
                continue
            value = match.group(2).strip('{}').split()
            if not value:
                continue
            numbers = []
            for word in value:
                try:
                    numbers.append(float(word))
                except ValueError:
                    numbers = None
                    break
            if numbers is not None and len(numbers) == 1:
                settings[match.group(1)] = numbers[0]
            else:
                settings[match.group(1)] = value if len(value) > 1 else value[0]
    return settings


def read_lef(path, macros, layers):
    """Sizes of macros, signal pins and their edge, and routing layer pitches."""
    name = pin = layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'size': None, 'pins': {}}
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == 'SIZE':
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'PIN':
                pin = words[1]
                macros[name]['pins'][pin] = {'use': 'SIGNAL', 'rects': []}
            elif name and pin and words[0] == 'USE':
                macros[name]['pins'][pin]['use'] = words[1]
            elif name and pin and words[0] == 'RECT':
                macros[name]['pins'][pin]['rects'].append(tuple(float(word) for word in words[1:5]))
            elif not name and words[0] == 'LAYER' and len(words) == 2:
                layer = words[1]
                layers[layer] = {}
            elif not name and layer and words[0] == 'DIRECTION':
                layers[layer]['direction'] = words[1]
            elif not name and layer and words[0] == 'PITCH':
                layers[layer]['pitch'] = float(words[1])


def read_tracks(path, layer):
    with open(path) as text:
        for line in text:
            match = re.match(rf'make_tracks {layer} .*-y_offset ([\d.]+) -y_pitch ([\d.]+)', line)
            if match:
                return {'offset': float(match.group(1)), 'pitch': float(match.group(2))}
    raise SystemExit(f'no tracks for {layer} in {path}')


def on_track(y, orient, master, tracks):
    """Whether the M4 signal pins of a macro at this height lie on the tracks."""
    height = master['size'][1]
    flipped = orient in ('MX', 'R180')
    for pin in master['pins'].values():
        if pin['use'] != 'SIGNAL':
            continue
        low, high = pin['rects'][0][1], pin['rects'][0][3]
        centre = y + (height - (low + high) / 2 if flipped else (low + high) / 2)
        steps = (centre - tracks['offset']) / tracks['pitch']
        if abs(steps - round(steps)) > 1e-3:
            return False
    return True


def read_netlist(path):
    instances = []
    ports = []
    with open(path) as text:
        for line in text:
            match = PORT.match(line)
            if match:
                direction, high, low, base = match.groups()
                if high is None:
                    ports.append((base, direction))
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports.append((f'{base}[{bit}]', direction))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                instances.append((match.group(1), match.group(2).lstrip('\\')))
    return instances, ports


def read_units(path):
    units = {}
    with open(path) as text:
        for line in text:
            instance, module = line.rstrip('\n').split('\t')
            units[instance] = module
    return units


def unit_of(name, units):
    for position in range(len(name) - 1, 0, -1):
        if name[position] == '.' and name[:position] in units:
            return name[:position]
    return None


def first_index(name):
    match = re.search(r'\d+', name)
    return int(match.group()) if match else 0


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def box(x1, y1, x2, y2):
    return [round(x1, 4), round(y1, 4), round(x2, 4), round(y2, 4)]


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def split_range(names, low, high):
    return {'pins': names, 'range': [round(low, 3), round(high, 3)]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--units', required=True)
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    masters, layers = {}, {}
    read_lef(os.path.join(lef_dir, 'asap7_tech_1x_201209.lef'), masters, layers)
    for lef in ('asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
                f'{POINT_BANK}.lef', f'{NODE_BANK}.lef'):
        read_lef(os.path.join(lef_dir, lef), masters, layers)
    site_width, row_height = masters['TAPCELL_ASAP7_75t_L']['size'][0] / 2, masters['TAPCELL_ASAP7_75t_L']['size'][1]

    tracks = read_tracks(os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'openRoad', 'make_tracks.tcl'), 'M4')

    instances, ports = read_netlist(args.netlist)
    units = read_units(args.units)

    # Synthesized area
    cell_area = 0.0
    unit_area = collections.Counter()
    scan_area = collections.Counter()
    macros = collections.defaultdict(list)
    for master, name in instances:
        if master in (POINT_BANK, NODE_BANK):
            macros[master].append(name)
            continue
        width, height = masters[master]['size']
        cell_area += width * height
        unit = unit_of(name, units)
        unit_area[unit] += width * height
        # The fences are sized for the scan flops that replace the plain ones.
        scan_twin = re.sub(r'^DFFHQNx(\d+)_', r'SDFHx\1_', master)
        width, height = masters[scan_twin]['size']
        scan_area[unit] += width * height
    point_width, point_height = masters[POINT_BANK]['size']
    node_width, node_height = masters[NODE_BANK]['size']
    macro_area = len(macros[POINT_BANK]) * point_width * point_height + len(macros[NODE_BANK]) * node_width * node_height
    if len(macros[POINT_BANK]) != 8 or len(macros[NODE_BANK]) != 4:
        raise SystemExit(f'expected 8 point banks and 4 node banks, found {len(macros[POINT_BANK])} and {len(macros[NODE_BANK])}')

    # Outline
    utilization = settings['target_utilization']
    aspect = settings['aspect_ratio']
    margin = settings['core_margin']
    core_target = (cell_area + macro_area) / utilization
    # (aspect * h - 2m) * (h - 2m) = core_target, solved for the die height h
    a, b, c = aspect, -2 * margin * (aspect + 1), 4 * margin * margin - core_target
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(die_height - 2 * margin, row_height, up=True)
    die_height = core_height + 2 * margin
    core_width = snap(aspect * die_height - 2 * margin, site_width, up=True)
    die_width = core_width + 2 * margin
    core = box(margin, margin, margin + core_width, margin + core_height)
    die = box(0, 0, die_width, die_height)

    # Pin channels
    # Both banks of a pair bring their signal pins into one channel, and the
    # wires leave it on the vertical signal layers.
    signal_pins = sum(1 for pin in masters[POINT_BANK]['pins'].values() if pin['use'] == 'SIGNAL')
    vertical = [name for name, layer in layers.items()
                if layer.get('direction') == 'VERTICAL' and 'pitch' in layer
                and int(settings['min_signal_layer'][1:]) <= int(name[1:]) <= int(settings['max_signal_layer'][1:])]
    tracks_per_um = sum(1 / layers[name]['pitch'] for name in vertical)
    channel_width = snap(2 * signal_pins / tracks_per_um / settings['pin_channel_use'], site_width, up=True)
    block_width = 4 * point_width + 2 * channel_width

    # Point banks
    # The south row is flipped, so that the read data pins of both rows lie
    # nearest the central channel.
    halo = settings['macro_halo']
    east = core[2]
    west = east - block_width
    columns = [west,
               west + point_width + channel_width,
               west + 2 * point_width + channel_width,
               west + 3 * point_width + 2 * channel_width]
    # The macros' pins must land on the M4 tracks, so the north row may sit up
    # to one track below the core's top edge, which leaves no row.
    north_y = core[3] - point_height
    while not on_track(north_y, 'R0', masters[POINT_BANK], tracks):
        north_y = round(north_y - 0.001, 3)
    south_y = core[1]
    slots = []
    for bank in range(8):
        column = bank % 4
        north = bank < 4
        mirrored = column in (0, 2)
        if north:
            orient = 'MY' if mirrored else 'R0'
        else:
            orient = 'R180' if mirrored else 'MX'
        slots.append({'master': POINT_BANK, 'bank': bank, 'orient': orient,
                      'x': round(columns[column], 4), 'y': round(north_y if north else south_y, 4)})
    west_edge = west
    pin_channels = [box(columns[0] + point_width, north_y, columns[1], core[3]),
                    box(columns[2] + point_width, north_y, columns[3], core[3]),
                    box(columns[0] + point_width, core[1], columns[1], south_y + point_height),
                    box(columns[2] + point_width, core[1], columns[3], south_y + point_height)]

    # Node banks
    node_x = west_edge - halo - node_width
    # The south pair is flipped like its row, which keeps its pins on the M4
    # tracks, and the gap inside a stack is a whole number of tracks.
    node_gap = snap(2 * halo, tracks['pitch'], up=True)
    node_y = {0: north_y + node_height + node_gap, 1: north_y,
              2: south_y + point_height - node_height, 3: south_y + point_height - 2 * node_height - node_gap}
    for bank in range(4):
        slots.append({'master': NODE_BANK, 'bank': bank, 'orient': 'R0' if bank < 2 else 'MX',
                      'x': round(node_x, 4), 'y': round(node_y[bank], 4)})
    for slot in slots:
        if not on_track(slot['y'], slot['orient'], masters[slot['master']], tracks):
            raise SystemExit(f'{slot["master"]} {slot["bank"]} has pins off the M4 tracks')

    # Keep-outs
    # The macro halo already covers the gaps at the node stacks. The pin
    # channels get soft blockages, which keep the global placer out and still
    # let repair put the hold buffers of the bank inputs next to the pins.
    blockages = [{'box': channel, 'soft': True} for channel in pin_channels]
    # The channel's west stretch, from the node stacks to the first pin
    # channel, carries every wire between the lanes and the arbiter, the
    # crossbars and the banks. Lane cells that spill into it take the tracks
    # that those wires need, so the stretch gets a cap on its cell density.
    neck = box(node_x, south_y + point_height, pin_channels[0][0], north_y)
    blockages.append({'box': neck, 'max_density': settings['neck_density']})

    # Regions
    # A fence holds its own units, and the placer keeps all other cells out of
    # it. The channel and the lanes are not fenced, since the top level's
    # cells, the clock tree and the repairs need rows outside every fence.
    region_utilization = settings['region_utilization']
    by_module = collections.defaultdict(list)
    for instance, module in units.items():
        by_module[module].append(instance)
    region_area = {name: sum(unit_area[instance] for module in modules for instance in by_module.get(module, []))
                   for name, modules in REGION_UNITS.items()}
    region_scan_area = {name: sum(scan_area[instance] for module in modules for instance in by_module.get(module, []))
                        for name, modules in REGION_UNITS.items()}
    west_width = snap(region_scan_area['west'] / region_utilization / core_height, site_width, up=True)
    lanes_east = node_x - halo
    south_width = lanes_east - (core[0] + west_width)
    south_height = snap(region_scan_area['south'] / region_utilization / south_width, row_height, up=True)
    regions = {
        'west': [box(core[0], core[1], core[0] + west_width, core[3])],
        'south': [box(core[0] + west_width, core[1], lanes_east, core[1] + south_height)],
        'channel': [box(node_x, south_y + point_height + halo, core[2], north_y - halo)],
    }
    members = {name: sorted(instance for module in modules for instance in by_module.get(module, []))
               for name, modules in REGION_UNITS.items() if name != 'lanes'}

    # Lanes
    # The lanes get no fence of their own. The west part holds them only at
    # 72% of its rows by synthesized area, so about a quarter of the lanes'
    # logic must use the channel's spare rows. Fences around whole lanes or
    # parts of them, in two columns of four, pushed a worse quarter out, whose
    # wires then crossed the channel's opening, so the placer arranges them.
    lanes = sorted(by_module['knn_lane'], key=first_index)
    members['lanes'] = lanes
    region_area['lanes'] = sum(unit_area[lane] for lane in lanes)
    regions['lanes'] = []

    # Arbiter
    # The arbiter and the node crossbar are fenced into the channel's opening
    # between the node stacks, at the node banks' pin faces and nearest the
    # lanes. The fence keeps every other cell out, so the opening's tracks
    # are left to the wires that cross it.
    opening_units = ('knn_arbiter', 'knn_node_xbar')
    regions['arbiter'] = [box(node_x, south_y + point_height + halo, west_edge - halo, north_y - halo)]
    members['arbiter'] = sorted(instance for module in opening_units for instance in by_module[module])
    region_area['arbiter'] = sum(unit_area[instance] for instance in members['arbiter'])
    regions['channel'] = [box(west_edge - halo, south_y + point_height + halo, core[2], north_y - halo)]
    members['channel'] = [instance for instance in members['channel'] if units[instance] not in opening_units]
    region_area['channel'] -= region_area['arbiter']

    # Thinned grid
    # The power grid keeps fewer via stacks in the central channel, the pin
    # channels and the strip where the result words enter the result
    # collector.
    west_strip = regions['west'][0][2] + settings['thinned_west_columns'] * settings['strap_pitch']
    thinned = [box(node_x, south_y + point_height + halo, core[2], north_y - halo)] + pin_channels
    thinned.append(box(core[0], core[1], west_strip, core[3]))

    # The lanes take every row that the others leave.
    macro_boxes = [box(slot['x'] - halo, slot['y'] - halo, slot['x'] + masters[slot['master']]['size'][0] + halo,
                       slot['y'] + masters[slot['master']]['size'][1] + halo) for slot in slots]
    row_area = area(core) - sum(overlap_area(core, rect) for rect in macro_boxes + pin_channels)
    lanes_rows = (row_area - sum(area(rect) for name in ('west', 'south', 'arbiter') for rect in regions[name])
                  - region_area['channel'] / region_utilization)
    region_plan = {}
    for name, boxes in regions.items():
        region_box_area = sum(area(rect) for rect in boxes) or lanes_rows
        region_plan[name] = {'boxes': boxes, 'instances': members[name], 'cell_area': round(region_area[name], 1),
                             'utilization': round(region_area[name] / region_box_area, 3),
                             'fence': name in ('west', 'south', 'arbiter')}
    lanes_area = region_area['lanes']

    # Pins
    names = [name for name, _ in ports]
    group = lambda prefix: [name for name in names if name.startswith(prefix)]
    query, result, load = group('query_'), group('result_'), group('load_')
    ahb = group('ahb_')
    scan = group('scan_') + group('test_mode')
    core_span = core[3] - core[1]
    query_share = len(query) / (len(query) + len(result))
    query_low = core[3] - query_share * core_span
    load_data = [name for name in load if name.startswith('load_tdata')]
    load_control = [name for name in load if not name.startswith('load_tdata')]
    half_data = len(load_data) // 2
    pin_groups = [
        {'edge': 'left', **split_range(query, query_low, core[3])},
        {'edge': 'left', **split_range(result, core[1], query_low)},
        {'edge': 'top', **split_range(load_data[:half_data], pin_channels[0][0], pin_channels[0][2])},
        {'edge': 'top', **split_range(load_data[half_data:], pin_channels[1][0], pin_channels[1][2])},
        {'edge': 'top', **split_range(load_control, node_x, west_edge)},
    ]
    middle_x = (die[0] + die[2]) / 2
    south_start, south_end = regions['south'][0][0], regions['south'][0][2]
    ahb_end = south_start + 0.75 * (south_end - south_start)
    pin_groups.append({'edge': 'bottom', **split_range(ahb, south_start, ahb_end)})
    pin_groups.append({'edge': 'bottom', **split_range(scan, ahb_end, min(south_end, middle_x - 4))})
    fixed_pins = []
    for index, name in enumerate(CLOCK_AND_RESET_PORTS):
        fixed_pins.append({'pin': name, 'layer': settings['edge_pin_layers'][index % 2],
                           'x': round(middle_x + 2.0 * (index - 1.5), 3), 'y': die[1]})

    plan = {
        'die': die, 'core': core, 'row_height': row_height, 'site_width': site_width,
        'cell_area': round(cell_area, 1), 'macro_area': round(macro_area, 1),
        'utilization': round((cell_area + macro_area) / area(core), 4),
        'target_utilization': utilization, 'aspect_ratio': round((die[2] - die[0]) / (die[3] - die[1]), 4),
        'channel_width': channel_width, 'macro_block_width': round(block_width, 3),
        'slots': slots, 'macro_instances': {master: sorted(found, key=first_index) for master, found in macros.items()},
        'halo': halo, 'blockages': blockages, 'pin_channels': pin_channels,
        'regions': region_plan,
        'opening': {'x': [round(node_x, 3), round(west_edge, 3)], 'y': [round(south_y + point_height, 3), round(north_y, 3)]},
        'neck': neck,
        'thinned': thinned,
        'pin_groups': pin_groups, 'fixed_pins': fixed_pins,
        'west_pin_layers': settings['west_pin_layers'], 'edge_pin_layers': settings['edge_pin_layers'],
        'unit_area': {instance: round(unit_area[instance], 1) for instance in sorted(units) if unit_area[instance]},
        'top_area': round(unit_area[None], 1),
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'plan.json'), 'w') as out:
        json.dump(plan, out, indent=1)
    write_tcl(plan, os.path.join(args.out, 'plan.tcl'))

    print(f'cells {cell_area:.0f} um2, macros {macro_area:.0f} um2')
    print(f'die {die[2]:.3f} x {die[3]:.3f} um, core {core_width:.3f} x {core_height:.3f} um, '
          f'utilization {plan["utilization"]:.1%}')
    print(f'pin channel {channel_width:.3f} um, macro block {block_width:.2f} um, central channel '
          f'{regions["channel"][0][3] - regions["channel"][0][1]:.2f} um high')
    for name, region in region_plan.items():
        print(f'region {name} {" ".join(str(rect) for rect in region["boxes"])} cells {region["cell_area"]} um2 '
              f'utilization {region["utilization"]:.1%}')
    print(f'lanes {lanes_area:.0f} um2 in {lanes_rows:.0f} um2 of rows left to them, utilization {lanes_area / lanes_rows:.1%}')


def overlap_area(first, second):
    return area([max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])])


def tcl_list(values):
    return '{' + ' '.join(tcl_word(value) for value in values) + '}'


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return tcl_list(value)
    text = str(value)
    return '{' + text + '}' if re.search(r'[\s\[\]$"{}\\]', text) else text


def write_tcl(plan, path):
    with open(path, 'w') as out:
        out.write('# Written by flow/floorplan.py\n')
        out.write(f'set die_area {tcl_list(plan["die"])}\n')
        out.write(f'set core_area {tcl_list(plan["core"])}\n')
        out.write(f'set macro_halo {plan["halo"]}\n')
        out.write(f'set opening_x {tcl_list(plan["opening"]["x"])}\n')
        out.write(f'set opening_y {tcl_list(plan["opening"]["y"])}\n')
        out.write(f'set row_height {plan["row_height"]}\n')
        out.write(f'set thinned_areas {tcl_list(plan["thinned"])}\n')
        out.write('set macro_slots {\n')
        for slot in plan['slots']:
            out.write(f'    {{{slot["master"]} {slot["bank"]} {slot["x"]} {slot["y"]} {slot["orient"]}}}\n')
        out.write('}\n')
        out.write('set soft_blockages {\n')
        for blockage in plan['blockages']:
            if blockage.get('soft'):
                out.write(f'    {tcl_list(blockage["box"])}\n')
        out.write('}\n')
        out.write('set partial_blockages {\n')
        for blockage in plan['blockages']:
            if 'max_density' in blockage:
                out.write(f'    {{{tcl_list(blockage["box"])} {blockage["max_density"]:g}}}\n')
        out.write('}\n')
        out.write('set regions {\n')
        for name, region in plan['regions'].items():
            if region['fence']:
                out.write(f'    {name} {{{tcl_list(region["boxes"])} {tcl_list(region["instances"])}}}\n')
        out.write('}\n')
        out.write('set pin_groups {\n')
        for group in plan['pin_groups']:
            out.write(f'    {{{group["edge"]} {group["range"][0]} {group["range"][1]} {tcl_list(group["pins"])}}}\n')
        out.write('}\n')
        out.write('set fixed_pins {\n')
        for pin in plan['fixed_pins']:
            out.write(f'    {{{pin["pin"]} {pin["layer"]} {pin["x"]} {pin["y"]}}}\n')
        out.write('}\n')


if __name__ == '__main__':
    main()

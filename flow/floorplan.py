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
    'west': ['knn_dispatch'],
    'south': ['knn_regs', 'knn_cdc_handshake', 'knn_sync', 'knn_reset_sync', 'knn_counters'],
    'arbiter': ['knn_arbiter'],
    'nodes': ['knn_node_xbar', 'knn_node_ram'],
    'channel': ['knn_point_xbar', 'knn_loader', 'knn_results'],
    'lanes': ['knn_lane'],
}
POINT_BANK = 'fakeram_256x64'
NODE_BANK = 'fakeram7_64x28'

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


def read_outline(path):
    """Die size and signal pins of the block's released LEF view."""
    die = None
    pins = []
    name = layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == 'SIZE' and die is None:
                die = box(0, 0, float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                name, layer = words[1], None
            elif name and words[0] == 'LAYER':
                layer = words[1]
            elif name and words[0] == 'RECT' and name not in ('VDD', 'VSS'):
                pins.append({'pin': name, 'layer': layer, 'rect': [float(word) for word in words[1:5]]})
            elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    if die is None or not pins:
        raise SystemExit(f'no outline or pins in {path}')
    return die, pins


def edge_of(rect, die):
    if rect[0] <= die[0] + 1e-6:
        return 'left'
    if rect[2] >= die[2] - 1e-6:
        return 'right'
    return 'bottom' if rect[1] <= die[1] + 1e-6 else 'top'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--units', required=True)
    parser.add_argument('--outline', required=True, help='released LEF view, whose size and pins stay')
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
    # The parent holds the block's LEF view, so the die and every pin come
    # from the released view and only the inside of the block is planned.
    die, lef_pins = read_outline(args.outline)
    margin = settings['core_margin']
    core = box(die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    lef_ports = {pin['pin'] for pin in lef_pins}
    netlist_ports = {name for name, _ in ports}
    if lef_ports != netlist_ports:
        raise SystemExit(f'ports differ from the outline view: {sorted(lef_ports ^ netlist_ports)[:5]}')

    # Pin channels
    # Both banks of a pair bring their signal pins into one channel, and the
    # wires leave it on the vertical signal layers.
    def signal_pins(master):
        return sum(1 for pin in masters[master]['pins'].values() if pin['use'] == 'SIGNAL')

    vertical = [name for name, layer in layers.items()
                if layer.get('direction') == 'VERTICAL' and 'pitch' in layer
                and int(settings['min_signal_layer'][1:]) <= int(name[1:]) <= int(settings['max_signal_layer'][1:])]
    tracks_per_um = sum(1 / layers[name]['pitch'] for name in vertical)

    def channel_for(pins):
        return snap(pins / tracks_per_um / settings['pin_channel_use'], site_width, up=True)

    # A channel under load pins also takes their wires down to the loader.
    # The pins stand where release 1.1 put them, so the channels are sized
    # from the pins over their pair, first at the bare width and then at the
    # widths that this gives.
    north_pins = [(pin['rect'][0] + pin['rect'][2]) / 2 for pin in lef_pins if edge_of(pin['rect'], die) == 'top']
    bank_pins = 2 * signal_pins(POINT_BANK)
    channel_widths = [channel_for(bank_pins)] * 4
    for _ in range(2):
        spans = []
        east = core[2]
        for pair in reversed(range(4)):
            spans.insert(0, (east - 2 * point_width - channel_widths[pair], east))
            east = spans[0][0]
        channel_widths = [channel_for(bank_pins + sum(1 for x in north_pins if west <= x < east))
                          for west, east in spans]
    pair_widths = [2 * point_width + width for width in channel_widths]
    row_width = sum(pair_widths)

    # Point banks
    # All eight banks stand in one row along the north edge, where the loads
    # enter, in four mirrored pairs. A pair's pin edges face its shared
    # channel, and neighbouring pairs abut at their pinless edges. The row is
    # flush with the east edge, which leaves the north-west corner to the
    # query port. The macros' pins must land on the M4 tracks, so the row may
    # sit up to one track below the core's top edge.
    halo = settings['macro_halo']
    row_west = core[2] - row_width
    row_y = core[3] - point_height
    while not on_track(row_y, 'R0', masters[POINT_BANK], tracks):
        row_y = round(row_y - 0.001, 3)
    slots = []
    pin_channels = []
    x = row_west
    for pair, channel_width in enumerate(channel_widths):
        slots.append({'master': POINT_BANK, 'bank': 2 * pair, 'orient': 'MY', 'x': round(x, 4), 'y': round(row_y, 4)})
        slots.append({'master': POINT_BANK, 'bank': 2 * pair + 1, 'orient': 'R0',
                      'x': round(x + point_width + channel_width, 4), 'y': round(row_y, 4)})
        pin_channels.append(box(x + point_width, row_y, x + point_width + channel_width, core[3]))
        x += pair_widths[pair]

    # Arbiter and node banks
    # The arbiter is the hub between the lanes and the banks. It takes a
    # square fence under the middle of the four pin channels, just below the
    # bank band, with open rows all round it. The node banks stand lower, in
    # two stacks of two whose pin edges face a gap that holds the banks'
    # wrappers and the node crossbar, so that the banks' pins end inside it.
    # The stacks stand half way between the arbiter and the south edge among
    # the lanes' descent units. With the stacks right under the band, the
    # arbiter in their gap and the point crossbar's wires around them met in
    # one column that overflowed. A single stack facing one way was tried
    # too, and its 30 um height blocked the lanes' horizontal wires.
    by_module = collections.defaultdict(list)
    for instance, module in units.items():
        by_module[module].append(instance)
    region_scan_area = {name: sum(scan_area[instance] for module in modules for instance in by_module.get(module, []))
                        for name, modules in REGION_UNITS.items()}
    node_stack_gap = snap(2 * halo, tracks['pitch'], up=True)
    stack_height = 2 * node_height + node_stack_gap
    node_gap = max(channel_for(4 * signal_pins(NODE_BANK)),
                   channel_for(settings['node_mouth_nets']) + 2 * halo,
                   snap(region_scan_area['nodes'] / settings['region_utilization'] / stack_height + 2 * halo,
                        site_width, up=True))
    arbiter_rows = region_scan_area['arbiter'] / settings['region_utilization']
    arbiter_width = snap(math.sqrt(arbiter_rows), site_width, up=True)
    arbiter_height = snap(arbiter_rows / arbiter_width, row_height, up=True)
    middle_x = sum((channel[0] + channel[2]) / 2 for channel in pin_channels) / len(pin_channels)

    # A band under the row stays free of macros for the buses that run along
    # the row to every channel: the loader's write data, the inputs that all
    # bank wrappers share, the node bank writes and the root nodes. They take
    # the horizontal layers above M2 at the band's use.
    horizontal = [name for name, layer in layers.items()
                  if layer.get('direction') == 'HORIZONTAL' and 'pitch' in layer
                  and re.fullmatch(r'M\d', name) and 2 < int(name[1:]) <= int(settings['max_signal_layer'][1:])]
    bank_band = snap(settings['bank_band_nets'] / sum(1 / layers[name]['pitch'] for name in horizontal)
                     / settings['bank_band_use'], row_height, up=True)
    band_bottom = row_y - halo - bank_band
    arbiter_box = box(middle_x - arbiter_width / 2, band_bottom - arbiter_height,
                      middle_x + arbiter_width / 2, band_bottom)
    node_top = (core[1] + arbiter_box[1]) / 2 + stack_height / 2
    west_stack = middle_x - node_gap / 2 - node_width
    east_stack = middle_x + node_gap / 2
    node_rows = []
    y = node_top - node_height
    for level in range(2):
        while not on_track(y, 'R0', masters[NODE_BANK], tracks):
            y = round(y - 0.001, 3)
        node_rows.append(y)
        y = y - node_stack_gap - node_height
    for bank in range(4):
        stack, level = divmod(bank, 2)
        slots.append({'master': NODE_BANK, 'bank': bank, 'orient': 'MY' if stack == 0 else 'R0',
                      'x': round(west_stack if stack == 0 else east_stack, 4), 'y': round(node_rows[level], 4)})
    for slot in slots:
        if not on_track(slot['y'], slot['orient'], masters[slot['master']], tracks):
            raise SystemExit(f'{slot["master"]} {slot["bank"]} has pins off the M4 tracks')
    node_block = box(west_stack, node_rows[1], east_stack + node_width, node_rows[0] + node_height)

    # Keep-outs
    # The pin channels get soft blockages, which keep the global placer out
    # and still let repair put the hold buffers of the bank inputs next to
    # the pins.
    blockages = [{'box': channel, 'soft': True} for channel in pin_channels]

    # Regions
    # A fence holds its own units, and the placer keeps all other cells out of
    # it. The lanes, the point crossbar and the loader are not fenced, since
    # the top level's cells, the clock tree and the repairs need rows outside
    # every fence, and the placer draws each part of the crossbar and the
    # loader to the lane or bank that it serves.
    region_area = {name: sum(unit_area[instance] for module in modules for instance in by_module.get(module, []))
                   for name, modules in REGION_UNITS.items()}
    members = {name: sorted(instance for module in modules for instance in by_module.get(module, []))
               for name, modules in REGION_UNITS.items()}
    region_utilization = settings['region_utilization']

    # The dispatcher takes the corner north-west of the row, where the query
    # pins enter and which lies too far from the arbiter for lane cells. The
    # result collector is not fenced: its output multiplexer is an AND-OR
    # tree over the eight lanes' 256-bit words, and the placer draws each
    # lane's gates toward that lane, so that fewer than the 2,048 result
    # wires cross the lane field.
    regions = {'west': [box(core[0], row_y - halo, row_west - halo, core[3])]}

    # The register block, the counters and the crossings sit at the south
    # edge under the bus pins.
    south_pins = [pin['rect'] for pin in lef_pins if edge_of(pin['rect'], die) == 'bottom'
                  and pin['pin'].startswith(('ahb_', 'scan_', 'test_mode'))]
    south_east = snap(max(rect[2] for rect in south_pins), site_width, up=True)
    south_width = south_east - core[0]
    south_height = snap(region_scan_area['south'] / region_utilization / south_width, row_height, up=True)
    regions['south'] = [box(core[0], core[1], south_east, core[1] + south_height)]

    regions['arbiter'] = [arbiter_box]
    regions['nodes'] = [box(west_stack + node_width + halo, node_block[1], east_stack - halo, node_block[3])]
    for name in ('lanes', 'channel'):
        regions[name] = []

    # Thinned grid
    # Each via stack from a rail up to an M5 strap takes M2 to M4 tracks, and
    # in the 1.2 respin four in five overflowing edges of the first global
    # route lay on a strap's column. So every strap keeps its stacks to every
    # second rail of its net all over the core, except at the macros.
    thinned = [core]

    # Rows
    macro_boxes = [box(slot['x'] - halo, slot['y'] - halo, slot['x'] + masters[slot['master']]['size'][0] + halo,
                       slot['y'] + masters[slot['master']]['size'][1] + halo) for slot in slots]
    fenced = ('west', 'south', 'arbiter', 'nodes')
    taken = macro_boxes + pin_channels + [rect for name in fenced for rect in regions[name]]
    open_rows = area(core) - union_area([overlap_box(core, rect) for rect in taken])
    region_plan = {}
    for name, boxes in regions.items():
        region_box_area = union_area(boxes) or open_rows
        region_plan[name] = {'boxes': boxes, 'instances': members[name], 'cell_area': round(region_area[name], 1),
                             'scan_area': round(region_scan_area[name], 1),
                             'utilization': round(region_scan_area[name] / region_box_area, 3),
                             'fence': name in fenced}
    open_area = region_scan_area['lanes'] + region_scan_area['channel'] + scan_area[None]

    # Pins
    # Each pin keeps its layer and shape from the released view.
    fixed_pins = []
    for pin in lef_pins:
        rect = pin['rect']
        fixed_pins.append({'pin': pin['pin'], 'layer': pin['layer'], 'edge': edge_of(rect, die), 'rect': rect,
                           'x': round((rect[0] + rect[2]) / 2, 4), 'y': round((rect[1] + rect[3]) / 2, 4)})

    # Cut lines
    # The global route counts the nets that cross the row's lower edge, the
    # band's lower edge, the node gap's mouths, an upright line through the
    # arbiter and a line near the west edge, where the result collector of
    # releases 1.1 and 1.2 had its fence edge.
    cuts = [
        {'name': 'row', 'line': box(row_west, row_y - halo, core[2], row_y - halo)},
        {'name': 'band', 'line': box(core[0], band_bottom, core[2], band_bottom)},
        {'name': 'gap bottom', 'line': box(regions['nodes'][0][0], node_block[1], regions['nodes'][0][2], node_block[1])},
        {'name': 'gap top', 'line': box(regions['nodes'][0][0], node_block[3], regions['nodes'][0][2], node_block[3])},
        {'name': 'centre', 'line': box(middle_x, core[1], middle_x, band_bottom)},
        {'name': 'west', 'line': box(core[0] + settings['west_cut'], core[1], core[0] + settings['west_cut'], core[3])},
    ]

    plan = {
        'die': die, 'core': core, 'row_height': row_height, 'site_width': site_width,
        'cell_area': round(cell_area, 1), 'macro_area': round(macro_area, 1),
        'utilization': round((cell_area + macro_area) / area(core), 4),
        'target_utilization': settings['target_utilization'],
        'aspect_ratio': round((die[2] - die[0]) / (die[3] - die[1]), 4),
        'channel_widths': channel_widths, 'bank_band': bank_band, 'row_width': round(row_width, 3), 'row': box(row_west, row_y, core[2], core[3]),
        'node_gap': node_gap, 'node_block': node_block,
        'slots': slots, 'macro_instances': {master: sorted(found, key=first_index) for master, found in macros.items()},
        'halo': halo, 'blockages': blockages, 'pin_channels': pin_channels,
        'regions': region_plan,
        'thinned': thinned,
        'cuts': cuts,
        'fixed_pins': fixed_pins,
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
    print(f'pin channels {" ".join(f"{width:.3f}" for width in channel_widths)} um, row {row_width:.2f} um '
          f'from x {row_west:.3f}, bank band {bank_band:.2f} um, node gap {node_gap:.3f} um, '
          f'node banks {node_block}')
    for name, region in region_plan.items():
        print(f'region {name} {" ".join(str(rect) for rect in region["boxes"])} cells {region["cell_area"]} um2 '
              f'utilization {region["utilization"]:.1%}')
    print(f'unfenced units {open_area:.0f} um2 with scan flops in {open_rows:.0f} um2 of open rows, '
          f'utilization {open_area / open_rows:.1%}')


def overlap_box(first, second):
    return [max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])]


def union_area(rects):
    """Area covered by boxes that may overlap."""
    rects = [rect for rect in rects if area(rect) > 0]
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    covered = 0.0
    for low, high in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= low and rect[2] >= high)
        length, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                length += upper - bottom
                top = upper
            elif upper > top:
                length += upper - top
                top = upper
        covered += length * (high - low)
    return covered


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
        out.write(f'set row_height {plan["row_height"]}\n')
        out.write(f'set thinned_areas {tcl_list(plan["thinned"])}\n')
        out.write('set cut_lines {\n')
        for cut in plan['cuts']:
            out.write(f'    {{{tcl_word(cut["name"])} {tcl_list(cut["line"])}}}\n')
        out.write('}\n')
        out.write('set macro_slots {\n')
        for slot in plan['slots']:
            out.write(f'    {{{slot["master"]} {slot["bank"]} {slot["x"]} {slot["y"]} {slot["orient"]}}}\n')
        out.write('}\n')
        out.write('set soft_blockages {\n')
        for blockage in plan['blockages']:
            if blockage.get('soft'):
                out.write(f'    {tcl_list(blockage["box"])}\n')
        out.write('}\n')
        out.write('set regions {\n')
        for name, region in plan['regions'].items():
            if region['fence']:
                out.write(f'    {name} {{{tcl_list(region["boxes"])} {tcl_list(region["instances"])}}}\n')
        out.write('}\n')
        out.write('set fixed_pins {\n')
        for pin in plan['fixed_pins']:
            out.write(f'    {{{tcl_word(pin["pin"])} {pin["layer"]} {tcl_list(pin["rect"])}}}\n')
        out.write('}\n')


if __name__ == '__main__':
    main()

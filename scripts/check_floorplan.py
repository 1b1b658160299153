#!/usr/bin/env python3
"""Holds a placed bachata_knn DEF and the flow settings to the floorplan and scan plan."""
import argparse
import collections
import json
import os
import re
import sys

PIN_RULES = [
    # prefix, edge, layers setting
    ('query_', 'left', 'west_pin_layers'),
    ('result_', 'left', 'west_pin_layers'),
    ('load_', 'top', 'edge_pin_layers'),
    ('ahb_', 'bottom', 'edge_pin_layers'),
    ('scan_', 'bottom', 'edge_pin_layers'),
    ('test_mode', 'bottom', 'edge_pin_layers'),
    ('clk', 'bottom', 'edge_pin_layers'),
    ('hclk', 'bottom', 'edge_pin_layers'),
    ('rst_n', 'bottom', 'edge_pin_layers'),
    ('hresetn', 'bottom', 'edge_pin_layers'),
]
CLOCK_AND_RESET_PORTS = ('clk', 'hclk', 'rst_n', 'hresetn')
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')
FILL = ('FILLER', 'DECAP')
BUFFERS = re.compile(r'^(BUF|HB)')
INVERTERS = re.compile(r'^(CK)?INV')
FLOPS = re.compile(r'^(SDFH|DFF)')
TOLERANCE = 0.002
TRACK = 0.048


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, message):
        if not condition:
            print(f'FAIL: {message}')
            self.misses += 1
        return condition

    def note(self, message):
        print(message)


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r'^set\s+(\w+)\s+(\{[^$\[]*\}|[^\s$\[{]+)\s*$', line)
            if match:
                words = match.group(2).strip('{}').split()
                settings[match.group(1)] = words if len(words) != 1 else words[0]
    return settings


def read_lef_masters(paths):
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


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'blockages': [], 'special_layers': set(),
              'signal_layers': set()}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    design['units'] = int(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [int(word) for word in re.findall(r'-?\d+', line)]
                    design['die'] = numbers
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES'):
                    section = words[0]
                    body = []
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith('-'):
            continue
        words = statement.split()
        if section == 'COMPONENTS':
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', statement)
            region = re.search(r'\+ REGION (\S+)', statement)
            design['components'][unescape(words[1])] = {
                'master': words[2],
                'region': region.group(1) if region else None,
                'x': int(place.group(1)) if place else None,
                'y': int(place.group(2)) if place else None,
                'orient': place.group(3) if place else None,
                'fixed': '+ FIXED' in statement}
        elif section == 'PINS':
            layer = re.search(r'\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement)
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
            net = re.search(r'\+ NET (\S+)', statement)
            if re.search(r'\+ USE (POWER|GROUND)', statement):
                continue
            design['pins'][unescape(words[1])] = {
                'layer': layer.group(1) if layer else None,
                'x': int(place.group(1)) if place else None,
                'y': int(place.group(2)) if place else None,
                'rect': [int(place.group(1 + index % 2)) + int(layer.group(2 + index)) for index in range(4)]
                if place and layer else None,
                'net': unescape(net.group(1)) if net else None}
        elif section == 'NETS':
            connections = re.findall(r'\( (\S+) (\S+) \)', statement.split('+')[0])
            design['nets'][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in connections]
            for layer in re.findall(r'(?:ROUTED|NEW) (M\d+)', statement):
                design['signal_layers'].add(layer)
        elif section == 'SPECIALNETS':
            for layer in re.findall(r'(?:ROUTED|NEW) (M\d+)', statement):
                design['special_layers'].add(layer)
        elif section == 'BLOCKAGES':
            rect = [int(number) for number in re.findall(r'-?\d+', statement.split('RECT')[-1])]
            design['blockages'].append({'placement': 'PLACEMENT' in statement, 'soft': '+ SOFT' in statement,
                                        'rect': rect[:4]})


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--max-utilization', type=float, default=0.75,
                        help='cells, taps and macros over the core after placement')
    parser.add_argument('--max-region-density', type=float, default=0.80)
    parser.add_argument('--max-channel-density', type=float, default=0.25,
                        help='cells in a pin channel, which is kept for the bank inputs\' hold buffers')
    parser.add_argument('--min-guide-share', type=float, default=0.6,
                        help='share of an unfenced region\'s cells inside its boxes')
    parser.add_argument('--retry-report', required=True,
                        help='retry loop report of the placed design, worst path first')
    parser.add_argument('--min-retry-slack', type=float, default=20.0,
                        help='least slack in ps of the retry loop at placement')
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    with open(args.plan) as text:
        plan = json.load(text)
    lef_dir = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    masters = read_lef_masters([os.path.join(lef_dir, name) for name in (
        'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        'fakeram_256x64.lef', 'fakeram7_64x28.lef')])
    design = read_def(args.def_file)
    units = design['units']
    um = lambda value: value / units

    # Outline
    die = [um(value) for value in design['die']]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - float(settings['aspect_ratio'])) < 0.01,
                 f'die is {width:.3f} x {height:.3f} um, not {settings["aspect_ratio"]}:1')
    check.expect(all(abs(a - b) < TOLERANCE for a, b in zip(die, plan['die'])), f'die {die} is not the plan\'s {plan["die"]}')
    core = plan['core']
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # The outline is the released one, so the synthesized area may stand a
    # little either side of the target.
    check.expect(abs(plan['utilization'] - float(settings['target_utilization'])) <= 0.02,
                 f'starting utilization {plan["utilization"]:.1%} is not at {float(settings["target_utilization"]):.0%}')

    # Cells by unit
    components = design['components']
    unplaced = [name for name, cell in components.items() if cell['x'] is None]
    check.expect(not unplaced, f'{len(unplaced)} cells are not placed, first {unplaced[:1]}')
    unit_of = {}
    for region, spec in plan['regions'].items():
        for instance in spec['instances']:
            unit_of[instance] = region

    def region_of(name):
        for position in range(len(name) - 1, 0, -1):
            if name[position] == '.' and name[:position] in unit_of:
                return unit_of[name[:position]]
        return None

    centre = {}
    cell_area = 0.0
    macro_area = 0.0
    for name, cell in components.items():
        size = masters[cell['master']]['size']
        if cell['orient'] in ('E', 'W', 'FE', 'FW'):
            size = (size[1], size[0])
        centre[name] = (um(cell['x']) + size[0] / 2, um(cell['y']) + size[1] / 2)
        if cell['master'].startswith('fakeram'):
            macro_area += size[0] * size[1]
        elif not cell['master'].startswith(FILL):
            cell_area += size[0] * size[1]
    utilization = (cell_area + macro_area) / core_area
    check.note(f'utilization: {utilization:.1%} placed (plan {plan["utilization"]:.1%} from synthesis)')
    check.expect(utilization <= args.max_utilization,
                 f'placed utilization {utilization:.1%} is above {args.max_utilization:.0%}')

    # Regions
    by_region = collections.defaultdict(list)
    for name, cell in components.items():
        if not cell['master'].startswith(PHYSICAL) and not cell['master'].startswith('fakeram'):
            by_region[region_of(name)].append(name)
    cell_size = lambda name: masters[components[name]['master']]['size'][0] * masters[components[name]['master']]['size'][1]
    for region, spec in plan['regions'].items():
        members = by_region.get(region, [])
        member_area = sum(cell_size(name) for name in members)
        boxes = spec['boxes']
        if not boxes:
            check.note(f'region {region}: {len(members)} cells, {member_area:.0f} um2, no box')
            continue
        within = lambda point: any(inside(point, rect) for rect in boxes)
        outside = [name for name in members if not within(centre[name])]
        in_box = sum(cell_size(name) for name, cell in components.items()
                     if not cell['master'].startswith(('fakeram',) + FILL) and within(centre[name]))
        box_area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in boxes)
        share = 1 - len(outside) / max(len(members), 1)
        check.note(f'region {region}: {len(members)} cells, {member_area:.0f} um2, {share:.1%} inside, '
                   f'box density {in_box / box_area:.1%}')
        check.expect(spec['utilization'] <= float(settings['region_utilization']) + 1e-3 or not spec['fence'],
                     f'region {region}: fenced at {spec["utilization"]:.1%} of synthesized area, above '
                     f'{float(settings["region_utilization"]):.0%}')
        if spec['fence']:
            fenced = [name for name in outside if components[name]['region'] == region]
            check.expect(not fenced, f'region {region}: {len(fenced)} fenced cells lie outside, first {fenced[:1]}')
            check.expect(any(cell['region'] == region for cell in components.values()),
                         f'region {region}: no cell is fenced')
            check.expect(in_box / box_area <= args.max_region_density,
                         f'region {region}: density {in_box / box_area:.1%} is above {args.max_region_density:.0%}')
        else:
            check.expect(share >= args.min_guide_share,
                         f'region {region}: only {share:.1%} of its units\' cells lie in its boxes')

    # Retry loop
    # A request from any lane can decide the next request of any other, and
    # the lanes stand on every side of the arbiter, so the loop is held to its
    # placed slack. The distance of the farthest request flop is reported.
    with open(args.retry_report) as text:
        slacks = [float(value) for value in re.findall(r'(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)', text.read())]
    if check.expect(slacks, f'no slack in {args.retry_report}'):
        check.note(f'retry loop: worst slack {slacks[0]:.1f} ps at placement')
        check.expect(slacks[0] >= args.min_retry_slack,
                     f'retry loop slack {slacks[0]:.1f} ps is below {args.min_retry_slack:g} ps')
    arbiter = [centre[name] for name in components if name.startswith('u_arbiter.')]
    if check.expect(arbiter, 'no cell of the arbiter found'):
        middle = (sum(x for x, _ in arbiter) / len(arbiter), sum(y for _, y in arbiter) / len(arbiter))
        requests = [name for name in components if re.match(r'g_lane\[\d+\]\.u_lane\.u_scan\.point_req\[', name)]
        check.expect(requests, 'no point request flop of a scanner found')
        farthest = max((abs(centre[name][0] - middle[0]) + abs(centre[name][1] - middle[1]), name) for name in requests)
        check.note(f'retry loop: arbiter at ({middle[0]:.1f}, {middle[1]:.1f}), farthest request flop '
                   f'{farthest[1]} {farthest[0]:.1f} um away')

    # Macros
    slots = {(slot['master'], slot['bank']): slot for slot in plan['slots']}
    found = collections.Counter()
    def_orient = {'R0': 'N', 'MY': 'FN', 'MX': 'FS', 'R180': 'S'}
    for name, cell in components.items():
        if not cell['master'].startswith('fakeram'):
            continue
        bank = int(re.search(r'\d+', name).group())
        slot = slots.get((cell['master'], bank))
        if not check.expect(slot is not None, f'macro {name} has no slot in the plan'):
            continue
        found[cell['master']] += 1
        check.expect(cell['fixed'], f'macro {name} is not fixed')
        check.expect(cell['orient'] == def_orient[slot['orient']],
                     f'macro {name} is {cell["orient"]}, the plan has {def_orient[slot["orient"]]}')
        check.expect(abs(um(cell['x']) - slot['x']) < TOLERANCE and abs(um(cell['y']) - slot['y']) < TOLERANCE,
                     f'macro {name} at ({um(cell["x"])}, {um(cell["y"])}), the plan has ({slot["x"]}, {slot["y"]})')
    check.expect(found['fakeram_256x64'] == 8 and found['fakeram7_64x28'] == 4,
                 f'found {found["fakeram_256x64"]} point and {found["fakeram7_64x28"]} node banks')
    # Point banks stand in one row flush with the north edge, in pairs whose
    # pin edges face their shared channel. Node banks face the arbiter gap.
    for slot in plan['slots']:
        pins_east = slot['orient'] in ('MY', 'R180')
        if slot['master'] == 'fakeram_256x64':
            check.expect(pins_east == (slot['bank'] % 2 == 0), f'point bank {slot["bank"]} does not face its pair\'s channel')
            check.expect(abs(slot['y'] + 42.0 - core[3]) < TRACK, f'point bank {slot["bank"]} is not flush with the north edge')
        else:
            check.expect(pins_east == (slot['bank'] < 2), f'node bank {slot["bank"]} does not face the arbiter gap')

    # Keep-outs
    halo = plan['halo']
    macro_boxes = []
    for name, cell in components.items():
        if cell['master'].startswith('fakeram'):
            size = masters[cell['master']]['size']
            x, y = um(cell['x']), um(cell['y'])
            macro_boxes.append((name, [x - halo, y - halo, x + size[0] + halo, y + size[1] + halo]))
    intruders = [name for name, cell in components.items()
                 if not cell['master'].startswith('fakeram')
                 and any(inside(centre[name], rect) for _, rect in macro_boxes)]
    check.expect(not intruders, f'{len(intruders)} cells lie in a macro halo, first {intruders[:1]}')
    soft = [[um(value) for value in blockage['rect']] for blockage in design['blockages'] if blockage['soft']]
    for channel in plan['pin_channels']:
        check.expect(any(all(abs(a - b) < TOLERANCE for a, b in zip(channel, rect)) for rect in soft),
                     f'pin channel {channel} has no soft blockage')
        held = [name for name, cell in components.items()
                if inside(centre[name], channel) and not cell['master'].startswith(PHYSICAL)]
        held_area = sum(masters[components[name]['master']]['size'][0] * masters[components[name]['master']]['size'][1]
                        for name in held)
        channel_area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        check.note(f'pin channel {channel}: {len(held)} cells, density {held_area / channel_area:.1%}')
        check.expect(held_area <= args.max_channel_density * channel_area,
                     f'pin channel {channel} is {held_area / channel_area:.1%} full, above {args.max_channel_density:.0%}')

    # Pins
    pins = design['pins']
    middle = (die[0] + die[2]) / 2
    for name, pin in pins.items():
        rule = next((rule for rule in PIN_RULES if name.startswith(rule[0])), None)
        if not check.expect(rule is not None, f'pin {name} has no rule'):
            continue
        _, edge, layers = rule
        x, y = um(pin['x']), um(pin['y'])
        on_edge = {'left': abs(x - die[0]) < 1, 'right': abs(x - die[2]) < 1,
                   'bottom': abs(y - die[1]) < 1, 'top': abs(y - die[3]) < 1}[edge]
        check.expect(on_edge, f'pin {name} at ({x:.3f}, {y:.3f}) is not on the {edge} edge')
        check.expect(pin['layer'] in settings[layers], f'pin {name} is on {pin["layer"]}, not on {" or ".join(settings[layers])}')
        if name in CLOCK_AND_RESET_PORTS:
            check.expect(abs(x - middle) < 0.1 * width, f'pin {name} at x {x:.3f} is not near the middle of the south edge')
    # Every pin stays where the released view has it.
    planned = {pin['pin']: pin for pin in plan['fixed_pins']}
    check.expect(set(planned) == set(pins), f'pins differ from the plan: {sorted(set(planned) ^ set(pins))[:5]}')
    for name, pin in pins.items():
        if name in planned:
            want = planned[name]
            drawn = [um(value) for value in pin['rect']] if pin['rect'] else None
            check.expect(pin['layer'] == want['layer'] and drawn is not None
                         and all(abs(a - b) < 0.0005 for a, b in zip(drawn, want['rect'])),
                         f'pin {name} is {pin["layer"]} {drawn}, the released view has {want["layer"]} {want["rect"]}')

    # Routing layers
    check.expect(settings['max_signal_layer'] == 'M7', f'signals may reach {settings["max_signal_layer"]}, not only M7')
    high_signals = sorted(layer for layer in design['signal_layers'] if int(layer[1:]) > 7)
    check.expect(not high_signals, f'signal wiring on {high_signals}')
    high_pins = sorted({pin['layer'] for pin in pins.values() if pin['layer'] and int(pin['layer'][1:]) > 7})
    check.expect(not high_pins, f'signal pins on {high_pins}')
    check.expect({'M8', 'M9'} <= design['special_layers'], 'the supply mesh does not reach M8 and M9')

    # Scan chains
    check_chains(check, design, masters, int(settings['scan_chains']), int(settings['fabric_chain']))

    if check.misses:
        print(f'floorplan check: {check.misses} misses')
        sys.exit(1)
    print('floorplan check: pass')


def check_chains(check, design, masters, chains, fabric_chain):
    components = design['components']
    pins = design['pins']
    loads = collections.defaultdict(list)
    driver = {}
    net_of = {}
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            if inst == 'PIN':
                if pins.get(pin, {}).get('net') is None:
                    continue
                if pin.startswith('scan_out'):
                    loads[net].append(('PIN', pin))
                else:
                    driver[net] = ('PIN', pin)
                continue
            master = components[inst]['master']
            direction = masters[master]['pins'].get(pin)
            net_of[(inst, pin)] = net
            if direction == 'OUTPUT':
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def follow(net):
        """The scan loads behind a net, through buffers and inverter pairs."""
        found = []
        stack = [(net, 0)]
        while stack:
            net, parity = stack.pop()
            for inst, pin in loads[net]:
                if inst == 'PIN':
                    found.append((inst, pin, parity))
                elif BUFFERS.match(components[inst]['master']):
                    stack.append((net_of.get((inst, 'Y')), parity))
                elif INVERTERS.match(components[inst]['master']):
                    stack.append((net_of.get((inst, 'Y')), 1 - parity))
                elif pin == 'SI':
                    found.append((inst, pin, parity))
        return found

    def source(net):
        """The cell behind a net, through buffers and inverters."""
        while net in driver:
            inst, pin = driver[net]
            if inst == 'PIN':
                return ('PIN', pin)
            master = components[inst]['master']
            if BUFFERS.match(master) or INVERTERS.match(master):
                net = net_of.get((inst, 'A'))
                continue
            if master.startswith('ICG'):
                net = net_of.get((inst, 'CLK'))
                continue
            return (inst, pin)
        return None

    def domain(inst):
        origin = source(net_of.get((inst, 'CLK')))
        return origin[1] if origin and origin[0] == 'PIN' else None

    scan_flops = {name for name, cell in components.items() if cell['master'].startswith('SDFH')}
    chained = set()
    for chain in range(chains):
        net = pins.get(f'scan_in[{chain}]', {}).get('net')
        members = []
        while net:
            nexts = follow(net)
            if not check.expect(len(nexts) == 1, f'scan chain {chain}: net {net} leads to {len(nexts)} scan loads'):
                break
            inst, pin, parity = nexts[0]
            check.expect(parity == 0, f'scan chain {chain}: {inst} {pin} sees the inverse of the chain')
            if inst == 'PIN':
                check.expect(pin == f'scan_out[{chain}]', f'scan chain {chain} ends on {pin}')
                break
            if not check.expect(inst not in chained, f'scan chain {chain}: {inst} is in two chains'):
                break
            members.append(inst)
            chained.add(inst)
            net = net_of.get((inst, 'QN'))
        domains = collections.Counter(domain(inst) for inst in members)
        wanted = 'hclk' if chain == fabric_chain else 'clk'
        check.expect(members and set(domains) == {wanted},
                     f'scan chain {chain}: {dict(domains)} flops by clock, only {wanted} expected')
        if members:
            last = members[-1]
            feeding = source(net_of.get((last, 'D')))
            first_stage = feeding and feeding[0] != 'PIN' and FLOPS.match(components[feeding[0]]['master']) \
                and domain(feeding[0]) != domain(last)
            check.expect(not first_stage, f'scan chain {chain} ends on the synchronizer first stage {last}')
        check.note(f'scan chain {chain}: {len(members)} flops on {wanted}')
    # Spare flops stay out of the chains while their data and scan inputs
    # are tied low, and are counted apart.
    def tied_spare(inst):
        if not inst.startswith('spare_'):
            return False
        for pin in ('D', 'SI', 'SE'):
            origin = driver.get(net_of.get((inst, pin)))
            if origin is None or origin[0] == 'PIN' or not components[origin[0]]['master'].startswith('TIELO'):
                return False
        return True

    spares = {inst for inst in scan_flops - chained if tied_spare(inst)}
    missing = scan_flops - chained - spares
    check.note(f'spare scan flops outside the chains, inputs tied low: {len(spares)}')
    check.expect(not missing, f'{len(missing)} scan flops are in no chain, first {sorted(missing)[:1]}')


if __name__ == '__main__':
    main()

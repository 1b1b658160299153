#!/usr/bin/env python3
"""Hold buffers of the final netlist by endpoint kind and by the stage that added them."""
import argparse
import collections
import re
import sys

KINDS = ('scan input', 'data input', 'macro pin', 'other')
INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')


def read_lef_directions(paths):
    """Output pins and macro names from the cell and macro LEFs."""
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif macro and words[0] == 'CLASS' and words[1] == 'BLOCK':
                    blocks.add(macro)
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION' and words[1] == 'OUTPUT':
                    outputs[macro].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == macro:
                        macro = None
                    pin = None
    return outputs, blocks


def read_netlist(path):
    with open(path) as text:
        body = text.read()
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name.strip().lstrip('\\')] = (master, pins)
    if not instances:
        raise SystemExit(f'no instances read from {path}')
    return instances


def read_stage(path):
    """Cells that a stage added, one 'NAME MASTER' line each."""
    added = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise SystemExit(f'{path}:{number}: unparsed line: {line.rstrip()}')
            added.append(words[0].lstrip('\\'))
    return added


def kind_of(master, pin, blocks):
    if master in blocks:
        return 'macro pin'
    if master.startswith('SDF') and pin == 'SI':
        return 'scan input'
    if master.startswith(('SDF', 'DFF')) and pin == 'D':
        return 'data input'
    return 'other'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--stage', nargs='+', required=True, metavar='NAME=CELLS',
                        help='each stage in flow order, with the list of cells that it added')
    parser.add_argument('--hold-names', required=True,
                        help='regular expression that the names of cells added by hold repair match')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    outputs, blocks = read_lef_directions(args.lef)
    instances = read_netlist(args.netlist)
    missing = sorted({master for master, _ in instances.values()} - set(outputs) - blocks)
    if missing:
        raise SystemExit(f'no LEF pin directions for {", ".join(missing[:5])}')

    stage_of = {}
    stages = []
    for entry in args.stage:
        name, _, path = entry.partition('=')
        if not path:
            raise SystemExit(f'--stage {entry}: want NAME=PATH')
        stages.append(name)
        for cell in read_stage(path):
            stage_of.setdefault(cell, name)

    # Loads of every net
    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    hold_name = re.compile(args.hold_names)
    hold = {name for name in instances if hold_name.fullmatch(name)}
    unplaced = sorted(name for name in hold if name not in stage_of)
    if unplaced:
        raise SystemExit(f'{len(unplaced)} hold cells were added by no listed stage, first {unplaced[0]}')
    removed = collections.Counter(stage_of[name] for name in stage_of
                                  if hold_name.fullmatch(name) and name not in instances)

    # Each hold buffer is followed through further hold buffers to the pins
    # that its chain feeds.
    def endpoints(name, seen):
        master, pins = instances[name]
        found = []
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            for load, load_pin in loads.get(net, ()):
                if load in hold and load not in seen:
                    seen.add(load)
                    found.extend(endpoints(load, seen))
                elif load not in hold:
                    found.append((load, load_pin))
            if not loads.get(net) and net:
                found.append((None, net))
        return found

    table = collections.defaultdict(collections.Counter)
    endpoint_pins = collections.defaultdict(set)
    mixed = 0
    for name in sorted(hold):
        found = endpoints(name, {name})
        kinds = set()
        for load, pin in found:
            if load is None:
                kinds.add('other')
                endpoint_pins['other'].add(f'port {pin}')
                continue
            kind = kind_of(instances[load][0], pin, blocks)
            kinds.add(kind)
            endpoint_pins[kind].add(f'{load}/{pin}')
        if len(kinds) == 1:
            kind = kinds.pop()
        else:
            kind = 'other'
            mixed += 1
        table[kind][stage_of[name]] += 1

    # Scan links: each SI pin back to the flop that launches it, through
    # buffers of any kind, and whether both flops hang on one clock net
    def launching_flop(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return None, depth
        master, pins = instances[source[0]]
        if master.startswith(('SDF', 'DFF')):
            return source[0], depth
        inputs = [value for pin, value in pins.items() if pin not in outputs[master]]
        if len(inputs) != 1:
            return None, depth
        return launching_flop(inputs[0], depth + 1)

    links = collections.Counter()
    for name, (master, pins) in instances.items():
        if not master.startswith('SDF') or 'SI' not in pins:
            continue
        source, depth = launching_flop(pins['SI'])
        if source is None:
            links['from a port', depth > 0] += 1
            continue
        same = instances[source][1].get('CLK') == pins.get('CLK')
        links['same clock net' if same else 'other clock net', depth > 0] += 1

    lines = ['Hold buffers of the final netlist by endpoint kind and stage',
             f'netlist {args.netlist}', '']
    header = f'{"endpoint kind":<14}' + ''.join(f'{stage:>8}' for stage in stages) + f'{"total":>8}{"pins":>8}'
    lines.append(header)
    totals = collections.Counter()
    for kind in KINDS:
        row = table[kind]
        totals.update(row)
        lines.append(f'{kind:<14}' + ''.join(f'{row[stage]:>8}' for stage in stages)
                     + f'{sum(row.values()):>8}{len(endpoint_pins[kind]):>8}')
    lines.append(f'{"total":<14}' + ''.join(f'{totals[stage]:>8}' for stage in stages)
                 + f'{sum(totals.values()):>8}')
    lines.append('')
    lines.append(f'buffers whose chain feeds pins of several kinds, counted as other: {mixed}')
    lines.append('hold cells added by a stage and gone from the final netlist: '
                 + (', '.join(f'{stage} {removed[stage]}' for stage in stages) if removed else 'none'))
    lines.append('')
    lines.append(f'{"scan links (SI pins)":<36}{"direct":>8}{"behind buffers":>16}')
    for source, label in (('same clock net', 'from a flop on the same clock net'),
                          ('other clock net', 'from a flop on another clock net'),
                          ('from a port', 'from a port')):
        lines.append(f'{label:<36}{links[source, False]:>8}{links[source, True]:>16}')
    lines.append('')
    lines.append(f'HOLD_BUFFERS {sum(totals.values())}')
    text = '\n'.join(lines) + '\n'
    with open(args.out, 'w') as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()

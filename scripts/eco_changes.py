#!/usr/bin/env python3
"""Change list of one timing ECO round, from the violations that flow/eco.tcl writes."""
import argparse
import gzip
import os
import re
import sys

# Delay at 20 ps input slew and 1.44 fF load, the third point of the kit's tables
SLEW_INDEX = 2
LOAD_INDEX = 2

DRIVE = re.compile(r'^(.*?)x(p?)(\d+)(?:p(\d+))?([a-z]*)(_ASAP7_75t_\w+)$')


def read_liberty_delays(path, cells):
    """Least and largest delay of each named cell's arcs at the chosen table point, in ps."""
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as text:
        content = text.read()
    delays = {}
    for cell in cells:
        start = content.find(f'cell ({cell})')
        if start < 0:
            continue
        end = content.find('\n  cell (', start + 1)
        body = content[start:end if end > 0 else len(content)]
        values = []
        for table in re.finditer(r'cell_(?:rise|fall)\s*\(\w+\)\s*\{(.*?)\}', body, re.S):
            rows = re.findall(r'"([^"]+)"', table.group(1).split('values', 1)[1])
            row = [float(value) for value in rows[SLEW_INDEX].split(',')]
            values.append(row[LOAD_INDEX])
        if values:
            delays[cell] = (min(values), max(values))
    return delays


def read_table(path):
    rows = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and not line.startswith('#'):
                rows.append(words)
    return rows


def drive_strength(master):
    """Family, drive and Vt suffix of an ASAP7 master, such as ('NAND2', 0.5, '', '_ASAP7_75t_L')."""
    match = DRIVE.match(master)
    if not match:
        return None
    family, fraction, whole, part, variant, suffix = match.groups()
    if fraction:
        drive = float('0.' + whole)
    else:
        drive = float(whole) + (float('0.' + part) if part else 0.0)
    return family, drive, variant, suffix


def next_size(master, masters):
    """Next stronger cell of the same family, variant and Vt, or None."""
    own = drive_strength(master)
    if own is None:
        return None
    family, drive, variant, suffix = own
    larger = []
    for other in masters:
        theirs = drive_strength(other)
        if theirs and theirs[0] == family and theirs[3] == suffix and theirs[2] == variant and theirs[1] > drive:
            larger.append((theirs[1], other))
    return min(larger)[1] if larger else None


def plan_hold(rows, cells, target, setup_keep, most):
    """Delay cells before each hold endpoint, the fewest whose least delay covers the miss.

    Each row is: pin, worst hold slack, worst setup slack (ps). A cell adds its
    least delay at FF to hold and its largest at SS to setup.
    """
    ranked = sorted(cells.items(), key=lambda item: item[1]['fast'])
    worst = {}
    for pin, hold, setup in rows:
        old = worst.get(pin, (float('inf'), float('inf')))
        worst[pin] = (min(old[0], float(hold)), min(old[1], float(setup)))
    changes = []
    left = []
    for pin, (hold, setup) in worst.items():
        need = target - hold
        if need <= 0:
            continue
        chosen = []
        room = setup - setup_keep
        while need > 0 and len(chosen) < most:
            fits = [(name, delay) for name, delay in ranked if delay['slow'] <= room]
            if not fits:
                break
            covering = [(name, delay) for name, delay in fits if delay['fast'] >= need]
            name, delay = covering[0] if covering else fits[-1]
            chosen.append(name)
            need -= delay['fast']
            room -= delay['slow']
        for name in chosen:
            changes.append(('hold', pin, name, f'hold {hold:.2f} setup {setup:.2f}'))
        if need > 0:
            left.append(f'{pin}: hold {hold:.2f} ps, setup {setup:.2f} ps, {need:.2f} ps not covered')
    return changes, left


def plan_sizes(rows, masters, reason, seen):
    """One step up for each driver named in rows (instance, master, figure)."""
    changes = []
    left = []
    for instance, master, figure in rows:
        if instance in seen:
            continue
        larger = next_size(master, masters)
        if larger is None:
            left.append(f'{instance} ({master}): {reason} {figure}, no larger cell')
            continue
        seen.add(instance)
        changes.append(('size', instance, larger, f'{reason} {figure}, from {master}'))
    return changes, left


def plan_setup(rows, masters, seen, per_path=2):
    """The weakest cells of each failing path, one step up.

    Rows are endpoint, instance, master, slack, in path order. Registers,
    clock gates and macros keep their size.
    """
    paths = {}
    for endpoint, instance, master, slack in rows:
        if re.match(r'^(DFF|SDF|ICG|fakeram)', master):
            continue
        paths.setdefault((endpoint, slack), []).append((instance, master))
    chosen = []
    for (endpoint, slack), cells in paths.items():
        ranked = sorted(cells, key=lambda cell: (drive_strength(cell[1]) or ('', 99.0))[1])
        taken = [cell for cell in ranked if cell[0] not in seen and next_size(cell[1], masters)][:per_path]
        chosen += [(instance, master, f'{slack} at {endpoint}') for instance, master in taken]
    return plan_sizes(chosen, masters, 'setup', seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--folder', required=True, help='round folder with hold.tsv, setup.tsv, electrical.tsv, masters.txt')
    parser.add_argument('--liberty', nargs=2, metavar=('FAST', 'SLOW'), required=True,
                        help='Liberty files of the delay cells at FF and SS')
    parser.add_argument('--delay-cells', nargs='+', required=True)
    parser.add_argument('--hold-target', type=float, required=True, help='hold slack to reach, ps')
    parser.add_argument('--setup-keep', type=float, required=True, help='setup slack that hold cells must leave, ps')
    parser.add_argument('--most', type=int, default=3, help='most delay cells at one endpoint in a round')
    parser.add_argument('--round', type=int, required=True)
    args = parser.parse_args()

    fast = read_liberty_delays(args.liberty[0], args.delay_cells)
    slow = read_liberty_delays(args.liberty[1], args.delay_cells)
    cells = {}
    for name in args.delay_cells:
        if name not in fast or name not in slow:
            sys.exit(f'eco_changes: no delay table for {name}')
        # Early derate on the fast side, late on the slow side
        cells[name] = {'fast': fast[name][0] * 0.95, 'slow': slow[name][1] * 1.05}

    folder = args.folder
    masters = [row[0] for row in read_table(os.path.join(folder, 'masters.txt'))]
    hold, hold_left = plan_hold(read_table(os.path.join(folder, 'hold.tsv')), cells,
                                args.hold_target, args.setup_keep, args.most)
    seen = set()
    electrical_rows = [row[1:4] for row in read_table(os.path.join(folder, 'electrical.tsv'))]
    electrical, electrical_left = plan_sizes(electrical_rows, masters, 'limit', seen)
    setup, setup_left = plan_setup(read_table(os.path.join(folder, 'setup.tsv')), masters, seen)

    changes = electrical + setup + hold
    with open(os.path.join(folder, 'changes.txt'), 'w') as text:
        text.write('# kind object cell reason\n')
        for kind, target, cell, reason in changes:
            text.write(f'{kind} {target} {cell} {reason}\n')

    counts = {}
    for kind, _, cell, _ in changes:
        counts[(kind, cell)] = counts.get((kind, cell), 0) + 1
    endpoints = len({target for kind, target, _, _ in hold})
    lines = [f'round {args.round}: {len(hold)} delay cells at {endpoints} hold endpoints, '
             f'{len(setup)} cells sized for setup, {len(electrical)} for slew or load']
    for (kind, cell), count in sorted(counts.items()):
        lines.append(f'  {kind} {cell}: {count}')
    for note in hold_left + setup_left + electrical_left:
        lines.append(f'  left: {note}')
    with open(os.path.join(folder, 'summary.txt'), 'w') as text:
        text.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()

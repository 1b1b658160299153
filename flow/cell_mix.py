#!/usr/bin/env python3
"""Cell count, registers and Vt mix of a synthesized netlist."""
import argparse
import collections
import re

INSTANCE = re.compile(r'^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--max-slvt', type=float, default=0.35)
    args = parser.parse_args()

    masters = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                masters[match.group(1)] += 1

    cells = {name: count for name, count in masters.items() if '_ASAP7_75t_' in name}
    macros = {name: count for name, count in masters.items() if name.startswith('fakeram')}
    total = sum(cells.values())
    slvt = sum(count for name, count in cells.items() if name.endswith('_SL'))
    registers = sum(count for name, count in cells.items() if name.startswith(('DFF', 'SDF')))
    gates = sum(count for name, count in cells.items() if name.startswith('ICG'))

    print(f'cells {total}')
    print(f'registers {registers}')
    print(f'clock_gates {gates}')
    for name, count in sorted(macros.items()):
        print(f'macro {name} {count}')
    print(f'slvt_cells {slvt}')
    print(f'slvt_share {slvt / max(total, 1):.3f}')
    if slvt > args.max_slvt * total:
        print(f'FAIL: SLVT share {slvt / total:.1%} is above {args.max_slvt:.0%}')
        raise SystemExit(1)


if __name__ == '__main__':
    main()

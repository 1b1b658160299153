#!/usr/bin/env python3
"""Delay spread of the kit's standard cells between its corners.

The SRAM macros have one typical view, so their derates at SS and FF are
taken from the kit's own cells: for every delay table (cell_rise, cell_fall)
of every timing arc, the median of the ratios of its entries at SS (or FF)
to the same entries at TT. The script prints, for each threshold flavour,
the median and the spread of those table ratios, and the ratios of a few
named cells.

Usage: scripts/corner_spread.py [--lib DIR] [--cells INVx2,...]
"""

import argparse
import glob
import gzip
import os
import re
import statistics
import sys

CORNERS = ('SS', 'TT', 'FF')
FLAVOURS = ('LVT', 'RVT', 'SLVT', 'SRAM')
TABLES = ('cell_rise', 'cell_fall')


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)


def delay_tables(text):
    """(cell, pin, related pin, timing type, table kind) -> list of values."""
    tables = {}
    cell = pin = related = kind = None
    stack = []
    token = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"{}\n]*)"?\s*;'
                       r'|values\s*\(([^;{}]*)\)\s*;', re.S)
    for match in token.finditer(text):
        if match.group(0) == '}':
            group, _ = stack.pop()
            if group == 'cell':
                cell = None
            elif group == 'pin':
                pin = None
            elif group == 'timing':
                related = kind = None
            continue
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, name))
            if group == 'cell':
                cell = name
            elif group == 'pin':
                pin = name
            elif group == 'timing':
                related = kind = ''
            continue
        if match.group(3):
            if stack and stack[-1][0] == 'timing':
                if match.group(3) == 'related_pin':
                    related = match.group(4).strip()
                elif match.group(3) == 'timing_type':
                    kind = match.group(4).strip()
            continue
        if match.group(5) is not None and stack and stack[-1][0] in TABLES and cell and pin:
            numbers = [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', match.group(5))]
            tables[(cell, pin, related, kind, stack[-1][0])] = numbers
    if stack:
        raise ValueError('unbalanced braces')
    return tables


def corner_tables(folder, flavour, corner):
    paths = sorted(glob.glob(os.path.join(folder, f'asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*')))
    paths = [path for path in paths if 'FAKE' not in path]
    if not paths:
        raise FileNotFoundError(f'no {flavour} {corner} Liberty under {folder}')
    tables = {}
    for path in paths:
        for key, values in delay_tables(read_text(path)).items():
            # Cell names carry the corner-independent suffix of the flavour
            tables[key] = values
    return tables


def table_ratio(slow, typical):
    ratios = [s / t for s, t in zip(slow, typical) if t > 0 and s > 0]
    if len(slow) != len(typical) or not ratios:
        return None
    return statistics.median(ratios)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lib', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/lib/NLDM'))
    parser.add_argument('--cells', default='INVx2,NAND2x1,BUFx4')
    args = parser.parse_args()
    named = args.cells.split(',')

    print(f'{"flavour":8} {"corner":6} {"tables":>7} {"median":>7} {"p10":>6} {"p90":>6} {"max":>6} {"min":>6}  '
          + '  '.join(f'{cell:>8}' for cell in named))
    failed = False
    for flavour in FLAVOURS:
        typical = corner_tables(args.lib, flavour, 'TT')
        for corner in ('SS', 'FF'):
            other = corner_tables(args.lib, flavour, corner)
            ratios = []
            by_cell = {}
            for key, values in other.items():
                if key not in typical:
                    continue
                ratio = table_ratio(values, typical[key])
                if ratio is None:
                    continue
                ratios.append(ratio)
                base = re.sub(r'_ASAP7_75t_\w+$', '', key[0])
                by_cell.setdefault(base, []).append(ratio)
            if not ratios:
                print(f'{flavour:8} {corner:6} no table pairs', file=sys.stderr)
                failed = True
                continue
            cells = []
            for cell in named:
                cells.append(f'{statistics.median(by_cell[cell]):8.3f}' if cell in by_cell else f'{"-":>8}')
            print(f'{flavour:8} {corner:6} {len(ratios):7d} {statistics.median(ratios):7.3f} '
                  f'{percentile(ratios, 0.1):6.3f} {percentile(ratios, 0.9):6.3f} {max(ratios):6.3f} '
                  f'{min(ratios):6.3f}  ' + '  '.join(cells))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

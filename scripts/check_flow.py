#!/usr/bin/env python3
"""Holds a routed build to the flow's gates: constraints, slack, router, wiring, supplies, macros and hold buffers.

Also prints the clock skew and insertion delay after the ECO, and the utilization of the routed core.
"""
import argparse
import fnmatch
import gzip
import json
import os
import re
import subprocess
import sys

# Stage folders, the checks of their slack reports, the scenes, and whether
# negative slack fails there. The congestion run times the placed design on
# global routes before the tree and any repair, so its slack is only printed.
# The route stage's slack is what the ECO starts from, so it is only printed,
# and the ECO's slack in both modes is the gate. A scene is a corner of the
# functional mode, or MODE_CORNER.
STAGES = {
    'place': (['setup'], ['SS'], True),
    'groute': (['setup'], ['SS'], False),
    'cts': (['setup', 'hold'], ['SS', 'FF'], True),
    'route': (['setup', 'hold'], ['SS', 'FF'], False),
    'eco': (['setup', 'hold'], ['SS', 'FF', 'shift_SS', 'shift_FF'], True),
}
LAYOUT_LOGS = ['floorplan/floorplan.log', 'place/place.log', 'groute/groute.log', 'cts/cts.log', 'route/route.log',
               'eco/eco.log']
FINAL_STAGE = 'eco'

# The macros' Liberty is read once for each corner, which the timer notes.
# The ECO times two modes of two scenes each, and the budgets' helper in the
# SDC asks for clock arrivals without naming a scene, which the timer notes.
HARMLESS = {'STA-1140', 'STA-1556'}

TIMER_MESSAGE = re.compile(r'^\[(WARNING|ERROR) (STA-\d+)\] (.*)')
ANY_ERROR = re.compile(r'^\[ERROR ([A-Z]+-\d+)\] (.*)')
SYNTHESIS_SDC = re.compile(r'^(Warning|Error): \[(SDC-\d+)\] (.*)')
SETUP_WARNING = re.compile(r'^Warning: There (?:is|are) (\d+) (.*?)\.?$')
GROUP = re.compile(r'^(max|min)_delay/(setup|hold) group (.+)$')
ENDPOINT = re.compile(r'^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$')
TABLE_LINES = re.compile(r'^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$')


class Check:
    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.misses = 0
        self.listed = 0

    def miss(self, key, message):
        for row, reason in self.pending:
            if fnmatch.fnmatchcase(key, row):
                self.used.add(row)
                self.listed += 1
                print(f'LISTED {key}: {message} (pending: {reason})')
                return
        self.misses += 1
        print(f'FAIL {key}: {message}')

    def broken(self, message):
        self.misses += 1
        print(f'FAIL cannot check: {message}')

    def note(self, message):
        print(message)


def read_pending(path):
    rows = []
    if not path or not os.path.exists(path):
        return rows
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            words = line.split(None, 1)
            rows.append((words[0], words[1] if len(words) > 1 else ''))
    return rows


def read_lines(check, path):
    if not os.path.exists(path):
        check.broken(f'{path} is missing')
        return None
    with open(path, errors='replace') as text:
        return text.read().splitlines()


def flow_settings(names):
    script = 'source flow/settings.tcl\n' + ''.join(f'puts [set {name}]\n' for name in names)
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, check=True)
    return dict(zip(names, result.stdout.splitlines()))


# Constraints

def check_messages(check, build):
    found = 0
    for name in LAYOUT_LOGS:
        lines = read_lines(check, os.path.join(build, name))
        if lines is None:
            continue
        for line in lines:
            message = TIMER_MESSAGE.match(line)
            error = ANY_ERROR.match(line)
            if message and message.group(2) not in HARMLESS:
                found += 1
                check.miss('flow/sdc', f'{name}: {line}')
            elif error and not message:
                found += 1
                check.miss('flow/errors', f'{name}: {line}')
    lines = read_lines(check, os.path.join(build, 'synth/synth.log'))
    for line in lines or []:
        if SYNTHESIS_SDC.match(line):
            found += 1
            check.miss('flow/sdc', f'synth/synth.log: {line}')
    if not found:
        check.note('constraints: no timer or SDC message in the stage logs')


def bounded_inputs(sdc_path):
    """Ports that the SDC bounds by set_max_delay, as it does an asynchronous input."""
    patterns = []
    with open(sdc_path) as text:
        for line in text:
            match = re.match(r'^\s*set_max_delay\b.*-from \[get_ports \{?([^\]\}]+)\}?\]', line)
            if match:
                patterns += match.group(1).split()
    return patterns


def check_constraints(check, build, stage, unread, bounded):
    lines = read_lines(check, os.path.join(build, stage, 'check_setup.rpt'))
    if lines is None:
        return
    sections = []
    for line in lines:
        warning = SETUP_WARNING.match(line)
        if warning:
            sections.append((warning.group(2), int(warning.group(1)), []))
        elif line.startswith('  ') and sections:
            sections[-1][2].append(line.strip())
        elif line.strip():
            check.broken(f'{stage}/check_setup.rpt: unread line "{line}"')
    for kind, count, names in sections:
        if len(names) != count:
            check.broken(f'{stage}/check_setup.rpt: "{kind}" counts {count} but lists {len(names)}')
        if 'unconstrained endpoint' in kind:
            left = [name for name in names if name not in unread]
            if len(left) < len(names):
                check.note(f'{stage}: {len(names) - len(left)} unconstrained endpoints are inputs that drive nothing')
            if left:
                check.miss('flow/unconstrained', f'{stage}: {len(left)} unconstrained endpoints, first {left[:5]}')
        elif 'missing set_input_delay' in kind:
            left = [name for name in names if not any(fnmatch.fnmatchcase(name, pattern) for pattern in bounded)]
            if len(left) < len(names):
                check.note(f'{stage}: inputs bounded by set_max_delay alone: {", ".join(sorted(set(names) - set(left)))}')
            if left:
                check.miss('flow/unconstrained', f'{stage}: {len(left)} inputs have no input delay, first {left[:5]}')
        else:
            check.miss('flow/unconstrained', f'{stage}: {count} {kind}, first {names[:5]}')


# Slack

def read_slack(check, path):
    """Worst slack of each path group, in ps."""
    lines = read_lines(check, path)
    if lines is None:
        return None
    groups = {}
    group = None
    for line in lines:
        line = line.strip()
        if not line or TABLE_LINES.match(line):
            continue
        heading = GROUP.match(line)
        row = ENDPOINT.match(line)
        if heading:
            group = heading.group(3)
        elif row and group:
            groups[group] = min(groups.get(group, float('inf')), float(row.group(4)))
        else:
            check.broken(f'{path}: unread line "{line}"')
            return None
    if not groups:
        check.broken(f'{path}: no path')
        return None
    return groups


def check_slack(check, build, stage, checks, corners, gate):
    for kind in checks:
        for corner in corners:
            groups = read_slack(check, os.path.join(build, stage, f'slack_{kind}_{corner}.rpt'))
            if groups is None:
                continue
            group, worst = min(groups.items(), key=lambda item: item[1])
            mode, _, named = corner.rpartition('_')
            mode = mode or 'func'
            summary = f'{stage} {kind} at {corner}: worst {worst:.2f} ps ({group})'
            if worst < 0 and not gate:
                check.note(f'{summary}, not a gate of this stage')
            elif worst < 0:
                failing = ', '.join(f'{name} {slack:.2f}' for name, slack in sorted(groups.items()) if slack < 0)
                check.miss(f'bachata_knn:slack:{kind}/{mode}/{named}', f'{summary}; negative in {failing}')
            else:
                check.note(summary)


# Clock skew and insertion delay

CLOCK_REPORTS = (['clk', 'hclk'], ['SS', 'FF'])
CLOCK_HEADING = re.compile(r'^Clock (\S+)$')
SKEW_TERM = re.compile(r'^(-?[\d.]+) (source latency|target latency|clock uncertainty|CRPR)\b.*$')
SKEW_TOTAL = re.compile(r'^(-?[\d.]+) (setup|hold) skew$')
EDGES = re.compile(r'^(rise|fall) -> (rise|fall)$')
LATENCY_COLUMNS = re.compile(r'^min\s+max$')
LATENCY_TERM = re.compile(r'^(-?[\d.]+)\s+(-?[\d.]+)?\s*(source latency|network latency \S+|latency)$')
LATENCY_SKEW = re.compile(r'^(-?[\d.]+) skew$')
TOOL_NOTE = re.compile(r'^\[INFO [A-Z]+-\d+\] ')


def read_clock_report(check, path, clock):
    """Setup and hold skew, and the least and most insertion delay of each edge, in ps."""
    lines = read_lines(check, path)
    if lines is None:
        return None
    figures = {}
    edge = None
    for line in lines:
        line = line.strip()
        if not line or any(pattern.match(line) for pattern in (TABLE_LINES, LATENCY_COLUMNS, SKEW_TERM, TOOL_NOTE)):
            continue
        heading = CLOCK_HEADING.match(line)
        total = SKEW_TOTAL.match(line)
        edges = EDGES.match(line)
        term = LATENCY_TERM.match(line)
        spread = LATENCY_SKEW.match(line)
        if heading and heading.group(1) == clock:
            edge = None
        elif total:
            figures[f'{total.group(2)} skew'] = float(total.group(1))
        elif edges:
            edge = edges.group(1)
        elif term and edge and term.group(3) == 'latency' and term.group(2) is not None:
            figures[f'{edge} latency'] = (float(term.group(1)), float(term.group(2)))
        elif (term or spread) and edge:
            continue
        else:
            check.broken(f'{path}: unread line "{line}"')
            return None
    wanted = ['setup skew', 'hold skew', 'rise latency', 'fall latency']
    missing = [name for name in wanted if name not in figures]
    if missing:
        check.broken(f'{path} gives no {", ".join(missing)}')
        return None
    return figures


def note_clocks(check, build):
    clocks, corners = CLOCK_REPORTS
    for corner in corners:
        for clock in clocks:
            figures = read_clock_report(check, os.path.join(build, FINAL_STAGE, f'clock_{clock}_{corner}.rpt'), clock)
            if figures is None:
                continue
            rise = figures['rise latency']
            fall = figures['fall latency']
            check.note(f'clock {clock} at {corner}: skew {figures["setup skew"]:.2f} ps setup, '
                       f'{figures["hold skew"]:.2f} ps hold; insertion delay {rise[0]:.2f} to {rise[1]:.2f} ps rising, '
                       f'{fall[0]:.2f} to {fall[1]:.2f} ps falling')


# Routing

def router_count(check, build, stage):
    """Violations that the router left at the end of a stage's last detailed route, or None."""
    log = read_lines(check, os.path.join(build, stage, f'{stage}.log'))
    if log is None:
        return None
    counts = [int(match.group(1)) for match in (re.search(r'Number of violations = (\d+)', line) for line in log) if match]
    return counts[-1] if counts else None


def check_router(check, build):
    """The ECO's count where it routed again, which also repairs what the route stage left; else the route stage's."""
    routed = router_count(check, build, 'route')
    final = router_count(check, build, FINAL_STAGE)
    if final is None:
        stage, count = 'route', routed
        if count is None:
            check.broken('route/route.log: the router gave no count of violations')
            return
    else:
        stage, count = FINAL_STAGE, final
        if routed:
            check.note(f'router: {routed} violations at route, routed again by the ECO')
    lines = read_lines(check, os.path.join(build, stage, 'drc.rpt'))
    if lines is None:
        return
    markers = sum(1 for line in lines if 'violation type' in line)
    if markers or count:
        check.miss('flow/router_violations', f'the router left {count} violations at {stage}, {markers} in {stage}/drc.rpt')
    else:
        check.note(f'router: 0 violations at {stage}')


def check_connectivity(check, build):
    lines = read_lines(check, os.path.join(build, FINAL_STAGE, 'connectivity.rpt'))
    if lines is None:
        return
    figures = {}
    names = {}
    current = None
    for line in lines:
        match = re.match(r'^(\w+) (\d+)$', line)
        if match:
            current = match.group(1)
            figures[current] = int(match.group(2))
            names[current] = []
        elif line.startswith('  ') and current:
            names[current].append(line.strip())
        elif line.strip():
            check.broken(f'{FINAL_STAGE}/connectivity.rpt: unread line "{line}"')
    wanted = {'wiring_faults': ('flow/wiring', 'opens, dead ends or rings of wire'),
              'unrouted_nets': ('flow/unrouted', 'signal nets without wires'),
              'unconnected_supply_pins': ('flow/supply', 'supply pins on no supply net of their kind')}
    for figure, (key, text) in wanted.items():
        if figure not in figures:
            check.broken(f'{FINAL_STAGE}/connectivity.rpt has no {figure}')
        elif figures[figure]:
            check.miss(key, f'{figures[figure]} {text}, first {names[figure][:5]}')
        else:
            check.note(f'{figure}: 0')


# Macros

def read_lef(path, masters, sites=None):
    name = None
    site = None
    grid = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MANUFACTURINGGRID':
                grid = float(words[1])
            elif words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'class': None, 'size': None}
            elif words[0] == 'SITE' and len(words) == 2 and name is None:
                site = words[1]
            elif name and words[0] == 'CLASS':
                masters[name]['class'] = words[1]
            elif name and words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif site and words[0] == 'SIZE' and sites is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == 'END' and len(words) > 1 and words[1] in (name, site):
                name = None
                site = None
    return grid


def read_def_components(path, rows=None):
    units = None
    die = None
    components = []
    section = False
    statement = ''
    with open(path) as text:
        for line in text:
            if not section:
                words = line.split()
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = int(words[3])
                elif words[:1] == ['DIEAREA']:
                    die = [int(value) for value in re.findall(r'-?\d+', line)]
                elif words[:1] == ['ROW'] and rows is not None:
                    # ROW name site x y orient DO columns BY lines STEP dx dy
                    rows.append({'site': words[2], 'x': int(words[3]), 'y': int(words[4]),
                                 'columns': int(words[7]), 'lines': int(words[9])})
                elif words[:1] == ['COMPONENTS']:
                    section = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            statement += ' ' + line.strip()
            if not statement.rstrip().endswith(';'):
                continue
            match = re.match(r'^\s*-\s+(\S+)\s+(\S+)(.*);\s*$', statement)
            statement = ''
            if not match:
                continue
            place = re.search(r'\+\s+(FIXED|PLACED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?', match.group(3))
            components.append({'name': match.group(1).replace('\\', ''), 'master': match.group(2),
                               'status': place.group(1) if place else None,
                               'x': int(place.group(2)) if place and place.group(2) else None,
                               'y': int(place.group(3)) if place and place.group(3) else None,
                               'orient': place.group(4) if place else None})
    return units, die, components


def read_layout(check, build, top):
    """Masters and sites of the LEFs, and the routed DEF's rows and components."""
    settings = flow_settings(['tech_lef', 'cell_lefs', 'macro_lefs', 'filler_cells'])
    masters = {}
    sites = {}
    grid = read_lef(settings['tech_lef'], masters, sites)
    for path in settings['cell_lefs'].split() + settings['macro_lefs'].split():
        read_lef(path, masters, sites)
    def_path = os.path.join(build, 'final', f'{top}.def')
    if not os.path.exists(def_path) or grid is None:
        check.broken(f'{def_path} or the manufacturing grid is missing')
        return None
    rows = []
    units, die, components = read_def_components(def_path, rows)
    return {'masters': masters, 'sites': sites, 'grid': grid, 'units': units, 'rows': rows,
            'components': components, 'fillers': set(settings['filler_cells'].split()), 'path': def_path}


def check_macros(check, layout, plan_path):
    masters = layout['masters']
    units = layout['units']
    blocks = {name for name, master in masters.items() if master['class'] == 'BLOCK'}
    if not os.path.exists(plan_path):
        check.broken(f'{plan_path} is missing')
        return
    with open(plan_path) as text:
        core = [round(value * units) for value in json.load(text)['core']]
    step = round(layout['grid'] * units)
    macros = [component for component in layout['components'] if component['master'] in blocks]
    if not macros:
        check.broken(f'{layout["path"]} places no macro of {sorted(blocks)}')
        return
    boxes = []
    for macro in macros:
        name = macro['name']
        if macro['status'] != 'FIXED':
            check.miss('flow/macros', f'{name} is {macro["status"]}, not FIXED')
        if macro['x'] is None:
            continue
        width, height = (round(value * units) for value in masters[macro['master']]['size'])
        if macro['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = (macro['x'], macro['y'], macro['x'] + width, macro['y'] + height)
        if macro['x'] % step or macro['y'] % step:
            check.miss('flow/macros', f'{name} at ({macro["x"]}, {macro["y"]}) is off the {layout["grid"]} um grid')
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            check.miss('flow/macros', f'{name} {[value / units for value in box]} is not inside the core {[value / units for value in core]}')
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                check.miss('flow/macros', f'{name} overlaps {other}')
        boxes.append((name, box))
    check.note(f'macros: {len(macros)} checked for status, grid, core and overlap')


# Utilization

def note_utilization(check, layout):
    """Standard cells and macros over the core, as the rows span it, with fill left out."""
    units = layout['units']
    masters = layout['masters']
    rows = layout['rows']
    if not rows or any(row['site'] not in layout['sites'] for row in rows):
        check.broken(f'{layout["path"]}: no rows, or a row on a site that no LEF gives')
        return
    left = min(row['x'] for row in rows) / units
    bottom = min(row['y'] for row in rows) / units
    right = max(row['x'] / units + row['columns'] * layout['sites'][row['site']][0] for row in rows)
    top = max(row['y'] / units + row['lines'] * layout['sites'][row['site']][1] for row in rows)
    core = (right - left) * (top - bottom)
    areas = {'cells': 0.0, 'macros': 0.0}
    for component in layout['components']:
        master = masters.get(component['master'])
        if master is None or master['size'] is None:
            check.broken(f'{layout["path"]}: no LEF size for {component["master"]}')
            return
        if component['master'] in layout['fillers']:
            continue
        width, height = master['size']
        areas['macros' if master['class'] == 'BLOCK' else 'cells'] += width * height
    share = (areas['cells'] + areas['macros']) / core
    check.note(f'utilization: {share:.1%} of the core ({right - left:.2f} x {top - bottom:.2f} um), '
               f'standard cells {areas["cells"]:.0f} um2 and macros {areas["macros"]:.0f} um2, fill left out')


# Scan enable

def read_netlist(path):
    """Input ports, the nets that each instance pin connects, and the masters."""
    inputs = []
    instances = []
    used = set()
    statement = ''
    with open(path) as text:
        for line in text:
            statement += ' ' + line.strip()
            if not statement.rstrip().endswith(';'):
                continue
            body = statement.strip()
            statement = ''
            declaration = re.match(r'^input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', body)
            if declaration:
                high, low, base = declaration.groups()
                if high is None:
                    inputs.append(base)
                else:
                    inputs += [f'{base}[{bit}]' for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1)]
                continue
            if body.startswith('assign'):
                used.update(re.findall(r'[\w\\\[\]$.]+', body.split('=', 1)[1]))
                continue
            cell = re.match(r'^(\w+)\s+(\S+)\s*\((.*)\)\s*;$', body)
            if cell and cell.group(1) not in ('module', 'wire', 'output', 'inout'):
                pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', cell.group(3)))
                instances.append((cell.group(1), pins))
                used.update(pins.values())
    return inputs, instances, used


def note_scan_enable(check, instances):
    loads = {}
    buffers = {}
    for master, pins in instances:
        for pin, net in pins.items():
            if pin not in ('Y', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'):
                loads[net] = loads.get(net, 0) + 1
        if re.match(r'^(BUF|HB)', master) and 'A' in pins and 'Y' in pins:
            buffers.setdefault(pins['A'], []).append(pins['Y'])
    level = 0
    frontier = ['scan_en']
    count = 0
    largest = 0
    while frontier:
        largest = max([largest] + [loads.get(net, 0) for net in frontier])
        frontier = [output for net in frontier for output in buffers.get(net, [])]
        count += len(frontier)
        level += 1 if frontier else 0
    check.note(f'scan_en: {count} buffers in {level} levels, at most {largest} loads on a net')


# Register names
# Synthesis keeps the RTL's register names, and the sign-off checks and a
# later ECO pair registers by them, so every flop of the synthesized netlist
# must stand under the same name in the final one.

LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_FLOP = re.compile(r'^\s*ff\s*\(')
NETLIST_CELL = re.compile(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')


def flop_cells(paths):
    """Cells that hold a flip-flop, from the Liberty files."""
    flops = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        with opener(path, 'rt') as text:
            for line in text:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                elif cell and LIBERTY_FLOP.match(line):
                    flops.add(cell)
    return flops


def flop_names(path, flops):
    names = {}
    with open(path) as text:
        for line in text:
            match = NETLIST_CELL.match(line)
            if match and match.group(1) in flops:
                names[match.group(2).lstrip('\\')] = match.group(1)
    return names


def check_register_names(check, synthesized, final):
    for path in (synthesized, final):
        if not os.path.exists(path):
            check.broken(f'{path} is missing')
            return
    script = 'source flow/settings.tcl\nputs [dict get $corner_libs SS]\n'
    libraries = subprocess.run(['tclsh'], input=script, capture_output=True, text=True, check=True).stdout.split()
    flops = flop_cells(libraries)
    if not flops:
        check.broken('the slow corner\'s Liberty files give no flip-flop')
        return
    wanted = flop_names(synthesized, flops)
    if not wanted:
        check.broken(f'{synthesized} holds no flop')
        return
    present = flop_names(final, flops)
    missing = sorted(name for name in wanted if name not in present)
    if missing:
        check.miss('flow/register_names', f'{len(missing)} of {len(wanted)} flops of the synthesized netlist '
                                          f'have no flop of their name in {final}, first {missing[:5]}')
    else:
        check.note(f'register names: all {len(wanted)} flops of the synthesized netlist stand under their names '
                   f'in the final netlist, which holds {len(present)}')


# Hold buffers
def check_hold_buffers(check, build, settings_path):
    limit = None
    with open(settings_path) as text:
        for line in text:
            match = re.match(r'^set hold_buffer_limit (\d+)\s*$', line)
            if match:
                limit = int(match.group(1))
    if limit is None:
        check.broken(f'{settings_path} sets no hold_buffer_limit')
        return
    path = os.path.join(build, 'eco', 'hold_buffers.rpt')
    if not os.path.exists(path):
        check.broken(f'{path} is missing')
        return
    with open(path) as text:
        counts = re.findall(r'^HOLD_BUFFERS (\d+)$', text.read(), re.M)
    if len(counts) != 1:
        check.broken(f'{path} gives no single HOLD_BUFFERS line')
        return
    count = int(counts[0])
    if count > limit:
        check.miss('bachata_knn:flow:hold_buffers', f'{count} hold buffers in the final netlist, limit {limit}')
    else:
        check.note(f'hold buffers: {count} in the final netlist, limit {limit}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--build', default='build')
    parser.add_argument('--top', default='bachata_knn')
    parser.add_argument('--sdc', default='constraints/func.sdc')
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--netlist', help='final netlist, if not the one in the build')
    args = parser.parse_args()

    check = Check(read_pending(args.pending))
    netlist = args.netlist or os.path.join(args.build, 'final', f'{args.top}.v')
    if os.path.exists(netlist):
        inputs, instances, used = read_netlist(netlist)
        unread = {name for name in inputs if name not in used}
        note_scan_enable(check, instances)
    else:
        check.broken(f'{netlist} is missing')
        unread = set()
    bounded = bounded_inputs(args.sdc)

    check_messages(check, args.build)
    for stage, (checks, corners, gate) in STAGES.items():
        check_constraints(check, args.build, stage, unread, bounded)
        check_slack(check, args.build, stage, checks, corners, gate)
    check_router(check, args.build)
    check_hold_buffers(check, args.build, args.settings)
    check_register_names(check, os.path.join(args.build, 'synth', f'{args.top}.v'), netlist)
    check_connectivity(check, args.build)
    note_clocks(check, args.build)
    layout = read_layout(check, args.build, args.top)
    if layout:
        check_macros(check, layout, os.path.join(args.build, 'floorplan', 'plan.json'))
        note_utilization(check, layout)

    for row, reason in check.pending:
        if row.startswith('flow/') and row not in check.used:
            check.note(f'note: pending row {row} matches no miss and can go')
    if check.misses:
        print(f'flow check: {check.misses} misses, {check.listed} listed')
        sys.exit(1)
    print(f'flow check: pass, {check.listed} listed')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Standard-cell power of one run by class and by unit, from an instance table"""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Netlist, NetlistError, is_clock_gate, is_flop, read_lef  # noqa: E402

CLASSES = (
    ("root", "Clock root and branch buffers"),
    ("leaf", "Clock leaf buffers"),
    ("gate", "Clock gates"),
    ("clock_pin", "Registers' clock pins (internal)"),
    ("register", "Registers' data, scan and outputs"),
    ("logic", "Combinational logic"),
    ("repair", "Buffers from timing and slew repair"),
    ("hold", "Hold buffers"),
)

# Units by the path of the cell's module
UNITS = (
    (r"^g_lane\[\d+\]\.u_lane\.u_descent\.", "Lanes: descent"),
    (r"^g_lane\[\d+\]\.u_lane\.u_distance\.", "Lanes: distance units"),
    (r"^g_lane\[\d+\]\.u_lane\.u_top4\.", "Lanes: top-four"),
    (r"^g_lane\[\d+\]\.u_lane\.u_scan\.", "Lanes: bucket scanners"),
    (r"^g_lane(_gate)?\[\d+\]\.", "Lanes: control and context"),
    (r"^u_arb(iter|_gate)\.", "Arbiter"),
    (r"^u_point_xbar\.", "Point crossbar"),
    (r"^u_node_xbar\.", "Node crossbar"),
    (r"^u_dispatch\.", "Dispatcher"),
    (r"^u_(results|res_gate)\.", "Collector"),
    (r"^u_(loader|load_gate)\.", "Loader"),
    (r"^(u_regs|u_counters|u_cnt_gate|u_snapshot_cdc|u_.*sync.*|u_.*cdc.*)\.", "Registers and crossings"),
    (r"^g_(point|node)_bank\[\d+\]\.", "Bank wrappers"),
    (r"^clkbuf_", "Clock tree"),
    (r"^spare_", "Spare cells"),
)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise NetlistError("%s: not an instance power table" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise NetlistError("%s:%d: unparsed line" % (path, number))
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    if not rows:
        raise NetlistError("%s: empty table" % path)
    return rows


def named_unit(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


class Units:
    """Unit of each cell; cells that repair and scan added take the unit of their neighbours."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    def neighbours(self, name):
        cell, pins = self.netlist.instances[name]
        directions = self.netlist.cells[cell]["pins"]
        for pin, bits in pins.items():
            for net in bits:
                if directions.get(pin) == "output":
                    for load, _ in self.netlist.loads.get(net, []):
                        yield load
                else:
                    driver = self.netlist.driver.get(net)
                    if driver:
                        yield driver[0]

    def unit(self, name):
        if name in self.cache:
            return self.cache[name]
        unit = named_unit(name)
        if unit is None and name in self.netlist.instances:
            seen = {name}
            frontier = [name]
            for _ in range(6):
                votes = collections.Counter()
                following = []
                for item in frontier:
                    for other in self.neighbours(item):
                        if other in seen:
                            continue
                        seen.add(other)
                        other_unit = named_unit(other)
                        if other_unit and other_unit != "Clock tree":
                            votes[other_unit] += 1
                        else:
                            following.append(other)
                if votes:
                    unit = votes.most_common(1)[0][0]
                    break
                frontier = following
        self.cache[name] = unit or "Top level"
        return self.cache[name]


def cell_class(name, cell):
    if is_clock_gate(cell):
        return "gate"
    if name.startswith("clkbuf_leaf"):
        return "leaf"
    if name.startswith("clkbuf_"):
        return "root"
    if is_flop(cell) or re.match(r"^(DHL|DLL|DFF|SDF)", cell):
        return "register"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"^(rebuffer|load_slew|split|wire|input|output|max_cap|max_length)\d", name):
        return "repair"
    return "logic"


def split(args):
    try:
        rows = read_table(args.table)
        clock_rows = read_table(args.clock_table) if args.clock_table else {}
        netlist = Netlist(args.netlist, read_lef(args.lef))
    except (NetlistError, OSError, ValueError) as error:
        print("power_breakdown: %s" % error, file=sys.stderr)
        return 1

    units = Units(netlist)
    by_class = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = collections.defaultdict(float)
    total = 0.0
    macros = 0.0
    missing = 0
    for name, (cell, internal, switching, leak) in rows.items():
        if PHYSICAL.match(cell):
            continue
        if cell.startswith("fakeram"):
            macros += internal + switching + leak
            continue
        vt = VT.search(cell)
        if not vt:
            print("power_breakdown: %s: cell %s has no threshold suffix" % (name, cell), file=sys.stderr)
            return 1
        total += internal + switching + leak
        leakage[vt.group(1)] += leak
        kind = cell_class(name, cell)
        unit = units.unit(name)
        dynamic = internal + switching
        if kind == "register" and args.clock_table:
            if name not in clock_rows:
                missing += 1
                continue
            clock_pin = clock_rows[name][1]
            by_class["clock_pin"] += clock_pin
            by_unit[unit]["clock_pin"] += clock_pin
            dynamic -= clock_pin
        by_class[kind] += dynamic
        by_unit[unit][kind] += dynamic
        by_unit[unit]["leakage"] += leak
    if missing:
        print("power_breakdown: %d registers are missing from %s" % (missing, args.clock_table), file=sys.stderr)
        return 1
    check = sum(by_class.values()) + sum(leakage.values())
    if abs(check - total) > 1e-9 + 1e-6 * total:
        print("power_breakdown: classes sum to %.6f W against %.6f W" % (check, total), file=sys.stderr)
        return 1

    with open(args.csv, "w") as handle:
        handle.write("run,section,item,mw\n")
        for key, label in CLASSES:
            if key == "register" and not args.clock_table:
                label = "Registers, clock pins included"
            elif key == "clock_pin" and not args.clock_table:
                continue
            handle.write('%s,class,"%s",%.4f\n' % (args.name, label, 1e3 * by_class[key]))
        for vt, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
            handle.write('%s,class,"Leakage, %s",%.4f\n' % (args.name, label, 1e3 * leakage[vt]))
        handle.write('%s,total,"Standard cells",%.4f\n' % (args.name, 1e3 * total))
        handle.write('%s,total,"SRAM macros",%.4f\n' % (args.name, 1e3 * macros))
        for unit in sorted(by_unit, key=lambda item: -sum(by_unit[item].values())):
            figures = by_unit[unit]
            handle.write('%s,unit,"%s",%.4f\n' % (args.name, unit, 1e3 * sum(figures.values())))
            for key, label in CLASSES + (("leakage", "Leakage"),):
                if figures.get(key):
                    handle.write('%s,unit part,"%s: %s",%.4f\n' % (args.name, unit, label, 1e3 * figures[key]))
    print("%s: standard cells %.2f mW, SRAMs %.2f mW" % (args.name, 1e3 * total, 1e3 * macros))
    return 0


def table(args):
    figures = collections.OrderedDict()
    runs = []
    for path in args.csv:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row["run"] not in runs:
                    runs.append(row["run"])
                figures.setdefault((row["section"], row["item"]), {})[row["run"]] = float(row["mw"])
    if not runs:
        print("power_breakdown: no rows in %s" % " ".join(args.csv), file=sys.stderr)
        return 1
    lines = [".. Generated by scripts/power_breakdown.py from the instance power tables of %s; do not edit." % args.source, ""]
    for section, title in (("class", "By class"), ("unit", "By unit")):
        lines += [".. list-table:: %s at %s, in mW" % (title, args.rating), "   :header-rows: 1", "", "   * - " + ("Class" if section == "class" else "Unit")]
        lines += ["     - %s" % run for run in runs]
        for (kind, item), values in figures.items():
            if kind not in (section, "total"):
                continue
            lines.append("   * - %s" % item)
            lines += ["     - %.2f" % values[run] if run in values else "     - n/a" for run in runs]
        lines.append("")
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("split", help="break one run's power down by class and unit")
    one.add_argument("--table", required=True, help="instance power table")
    one.add_argument("--clock-table", help="the registers' table with only the clock pins moving")
    one.add_argument("--netlist", required=True)
    one.add_argument("--lef", nargs="+", required=True)
    one.add_argument("--name", required=True, help="the run's name in the output")
    one.add_argument("--csv", required=True, help="rows of class, unit and figures, in mW")
    many = commands.add_parser("table", help="tables of several runs' breakdowns")
    many.add_argument("--csv", nargs="+", required=True)
    many.add_argument("--source", required=True, help="the build that the tables come from")
    many.add_argument("--rating", required=True, help="the rating's name in the titles")
    many.add_argument("--rst", required=True)
    args = parser.parse_args()
    return split(args) if args.command == "split" else table(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power windows, pin activity and the power ratios of the idle and two-lane runs"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Netlist, NetlistError, read_lef  # noqa: E402

RUNS = ("workload", "idle", "twolane")

# Windows in clk cycles, [first, end). The workload takes the throughput
# window of its case. The idle run starts well after the tile load has
# ended and stops before the last status read. The two-lane run starts once
# the first queries have filled both lanes and stops before the last query.
WINDOWS = {
    "workload": None,
    "idle": (1600, 3000),
    "twolane": (1300, 4100),
}

# Targets of standard-cell power against the full-load run
LIMITS = {"idle": 0.15, "twolane": 0.40}

MINIMUM_ANNOTATED = 0.95


class ReportError(Exception):
    pass


# Windows
def window(run, case_dir):
    path = os.path.join(case_dir, "case.hex")
    with open(path) as handle:
        words = [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]
    if len(words) < 14:
        raise ReportError("%s has %d words, 14 are needed" % (path, len(words)))
    period, first_edge, length = words[0], words[1], words[4]
    # A rating's cases carry its suffix (idle_1500) and keep the windows of
    # their 1.35 GHz twins, whose cycles they repeat.
    cycles = WINDOWS.get(re.sub(r"_\d+$", "", run), "missing")
    if cycles == "missing":
        raise ReportError("no power window for run %s" % run)
    if cycles is None:
        cycles = (words[11], words[12])
    first, end = cycles
    if not 0 < first < end <= length:
        raise ReportError("window [%d, %d) does not fit the %d cycles of %s" % (first, end, length, run))
    return first, end, first_edge + first * period, first_edge + end * period


# Pin activity
# The simulator writes toggles of the nets of the netlist, and the timer
# takes them at cell pins, so every pin gets the figures of its net.
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# The timer's SAIF reader takes a dot of a flat name only unescaped.
def escape(name):
    if re.search(r"[\s()\\]", name):
        raise ReportError("name %s cannot be written into SAIF" % name)
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_net_activity(path, scope):
    """Net name to (T0, T1, TX, TC) within the scope, and the duration"""
    wanted = scope.split("/")
    path_now = []
    duration = None
    nets = {}
    in_net = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                path_now.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif path_now:
                    path_now.pop()
            elif in_net:
                match = SAIF_NET.match(line)
                if not match:
                    raise ReportError("%s:%d: unparsed line: %s" % (path, number, line))
                if path_now == wanted:
                    nets[unescape(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            elif not line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME",
                                      "(DIVIDER", "(TIMESCALE", "(VENDOR", "(VERSION", "(DATE")):
                raise ReportError("%s:%d: unparsed line: %s" % (path, number, line))
    if duration is None:
        raise ReportError("%s has no DURATION" % path)
    if not nets:
        raise ReportError("%s has no nets under %s" % (path, scope))
    return nets, duration


def pin_activity(args):
    nets, duration = read_net_activity(args.saif, args.scope)
    netlist = Netlist(args.netlist, read_lef(args.lef))

    pins = 0
    missing = []
    unknown_time = 0
    lines = []
    for name, (cell, connections) in sorted(netlist.instances.items()):
        if cell == "assign":
            continue
        entries = []
        for pin, bits in sorted(connections.items()):
            for index, net in enumerate(bits):
                bit_pin = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                if net.startswith("1'b"):
                    continue
                figures = nets.get(net)
                pins += 1
                if figures is None:
                    missing.append("%s/%s (%s)" % (name, bit_pin, net))
                    continue
                unknown_time += figures[2]
                entries.append("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % ((escape(bit_pin),) + figures))
        if entries:
            lines.append("(INSTANCE %s\n(NET\n%s\n)\n)" % (escape(name), "\n".join(entries)))

    ports = []
    for port in netlist.ports:
        for net in netlist.port_bits(port):
            if net in nets:
                ports.append("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % ((escape(net),) + nets[net]))

    scope = args.scope.split("/")
    with open(args.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     "(TIMESCALE 1 ps)\n(DURATION %d)\n" % duration)
        for level in scope:
            handle.write("(INSTANCE %s\n" % escape(level))
        handle.write("(NET\n%s\n)\n" % "\n".join(ports))
        handle.write("\n".join(lines) + "\n")
        handle.write(")\n" * len(scope))
        handle.write(")\n")

    share = unknown_time / float(max(1, pins - len(missing)) * duration)
    print("pins with activity: %d of %d, %.1f%% of their time unknown" % (pins - len(missing), pins, 100 * share))
    if missing:
        print("pins whose net the simulation did not report: %d (first %s)" % (len(missing), missing[0]))
        if len(missing) > (1 - MINIMUM_ANNOTATED) * pins:
            return 1
    return 0


def read_unknown_share(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^pins with activity: \d+ of \d+, ([\d.]+)% of their time unknown$", line.strip())
            if match:
                return float(match.group(1))
    raise ReportError("%s has no line on pins with activity" % path)


# Reports
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def read_report(path):
    groups = {}
    facts = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = GROUP.match(line)
            if match:
                try:
                    groups[match.group(1)] = [float(value) * 1000.0 for value in match.groups()[1:]]
                except ValueError:
                    raise ReportError("%s: unparsed power line: %s" % (path, line))
            elif line.startswith("wire load: "):
                facts["wire"] = line[len("wire load: "):]
            elif line.startswith("run: "):
                facts["run"] = line[len("run: "):]
            elif line.startswith("window: "):
                facts["window"] = line[len("window: "):]
            elif line.startswith("start: "):
                facts["start"] = line[len("start: "):]
            elif line.startswith("corner: "):
                facts["corner"] = line[len("corner: "):]
            elif re.match(r"^saif\s+\d+$", line):
                facts["annotated"] = int(line.split()[1])
            elif re.match(r"^unannotated\s+\d+$", line):
                facts["unannotated"] = int(line.split()[1])
            elif re.match(r"^\[ERROR", line) or line.startswith("Error"):
                raise ReportError("%s: %s" % (path, line))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            raise ReportError("%s has no %s row" % (path, group))
    for fact in ("wire", "run", "window", "start", "corner", "annotated", "unannotated"):
        if fact not in facts:
            raise ReportError("%s has no %s line" % (path, fact))
    return groups, facts


def ratios(args):
    figures = {}
    lines = []
    faults = []
    estimate = False
    starts = set()
    for base in RUNS:
        run = base + args.rating
        path = os.path.join(args.reports, run + ".rpt")
        groups, facts = read_report(path)
        if facts["run"] != run:
            raise ReportError("%s reports run %s" % (path, facts["run"]))
        if facts["corner"] != "TT, 0.7 V, 25 C":
            raise ReportError("%s is at corner %s" % (path, facts["corner"]))
        unknown = read_unknown_share(os.path.join(args.reports, run + ".activity.log"))
        annotated = facts["annotated"] / float(facts["annotated"] + facts["unannotated"])
        if annotated < MINIMUM_ANNOTATED:
            faults.append("%s: only %.1f%% of pins have simulated activity" % (run, 100 * annotated))
        estimate = estimate or not facts["wire"].startswith("extracted")
        cells = [total - macro - pad for total, macro, pad in zip(groups["Total"], groups["Macro"], groups["Pad"])]
        figures[base] = cells[3]
        starts.add(facts["start"])
        lines.append((run, facts["window"].split()[0], cells, groups["Macro"], groups["Total"][3], 100 * annotated,
                      unknown))

    text = ["Power at TT, 0.7 V, 25 C in mW, over each run's window in clk cycles", ""]
    text.append("%-14s %-11s %9s %9s %9s %9s %9s %9s %9s %8s" % ("run", "window", "internal", "switching", "leakage",
                                                               "cells", "macros", "total", "annotated", "unknown"))
    for run, span, cells, macros, total, annotated, unknown in lines:
        text.append("%-14s %-11s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %8.1f%% %7.1f%%"
                    % (run, span, cells[0], cells[1], cells[2], cells[3], macros[3], total, annotated, unknown))
    text.append("")
    text.append("Internal, switching and leakage are of the standard cells. Windows are in clk cycles.")
    text.append("Each simulation starts with %s." % " or ".join(sorted(starts)))
    text.append("Unknown is the share of pin time at X, mostly data that no run has written yet.")
    text.append("")
    text.append("Standard-cell power against the workload run")
    full = figures["workload"]
    if full <= 0:
        raise ReportError("the workload run has no standard-cell power")
    for run, limit in LIMITS.items():
        share = figures[run] / full
        verdict = "PASS" if share <= limit else "FAIL"
        if verdict == "FAIL":
            faults.append("%s/workload is %.1f%%, over %.0f%%" % (run, 100 * share, 100 * limit))
        text.append("  %-13s %5.1f%%  limit %2.0f%%  %s" % (run + args.rating + "/full", 100 * share, 100 * limit,
                                                            verdict))
    text.append("")
    if estimate:
        text.append("Estimates: wire load is from placement, not from an extracted SPEF.")
    text.append("Macro power rests on the SRAM models' typical-only Liberty, so it is an estimate.")
    for fault in faults:
        text.append("FAULT " + fault)
    text.append("POWER RATIOS %s" % ("FAIL" if faults else "PASS"))

    report = "\n".join(text) + "\n"
    with open(os.path.join(args.reports, "summary.rpt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    windows = commands.add_parser("window", help="print a run's window start and end in ps")
    windows.add_argument("run")
    windows.add_argument("--cases", default="tests/cases")
    activity = commands.add_parser("activity", help="turn the simulator's net activity into pin activity")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", required=True)
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--lef", nargs="+", required=True)
    activity.add_argument("--out", required=True)
    summary = commands.add_parser("ratios", help="judge the three power reports")
    summary.add_argument("--reports", required=True)
    summary.add_argument("--rating", default="", help="suffix of the rating's cases, such as _1500")
    args = parser.parse_args()

    try:
        if args.command == "window":
            first, end, start_ps, end_ps = window(args.run, os.path.join(args.cases, args.run))
            print("%d %d %d %d" % (start_ps, end_ps, first, end))
            return 0
        if args.command == "activity":
            return pin_activity(args)
        return ratios(args)
    except (ReportError, NetlistError, OSError, ValueError) as error:
        print("power_ratios: %s" % error, file=sys.stderr)
        print("POWER RATIOS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

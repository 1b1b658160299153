#!/usr/bin/env python3
"""Share of flip-flops clocked through a clock gate in the final netlist"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CLOCK_PORTS, ClockTracer, Netlist, NetlistError, is_flop, read_lef  # noqa: E402

TARGET = 0.90


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, read_lef(args.lef))
        clocks = ClockTracer(netlist)
        flops = 0
        gated = 0
        ungated = {}
        untraced = []
        by_port = {}
        for name, (cell, _) in sorted(netlist.instances.items()):
            if not is_flop(cell):
                continue
            flops += 1
            port, gates, _ = clocks.source(netlist.net_of(name, "CLK"))
            if port not in CLOCK_PORTS:
                untraced.append(name)
                continue
            by_port.setdefault(port, [0, 0])
            by_port[port][0] += 1
            if gates:
                gated += 1
                by_port[port][1] += 1
            else:
                ungated.setdefault(unit_of(name), []).append(name)
    except (NetlistError, OSError) as error:
        print("gating_share: %s" % error, file=sys.stderr)
        print("GATING SHARE FAIL")
        return 1

    if flops == 0:
        print("gating_share: %s holds no flip-flop" % args.netlist, file=sys.stderr)
        print("GATING SHARE FAIL")
        return 1

    share = gated / float(flops)
    print("flip-flops: %d, behind a clock gate: %d (%.1f%%, target at least %.0f%%)"
          % (flops, gated, 100 * share, 100 * TARGET))
    for port, (count, behind) in sorted(by_port.items()):
        print("  %-5s %6d flops, %6d gated (%.1f%%)" % (port, count, behind, 100.0 * behind / count))
    if ungated:
        print("ungated flops by unit:")
        for unit, names in sorted(ungated.items(), key=lambda item: (-len(item[1]), item[0])):
            print("  %-24s %5d  %s" % (unit, len(names), ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")))
    for name in untraced:
        print("clock pin of %s does not lead to %s" % (name, " or ".join(CLOCK_PORTS)))

    passed = share >= TARGET and not untraced
    print("GATING SHARE %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""SLVT cells as a share of the standard cells in the final netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Netlist, NetlistError, read_lef  # noqa: E402

LIMIT = 0.35
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Taps, fillers and decaps are CORE WELLTAP and CORE SPACER in the LEF, and
# carry no logic, so they are left out of the count.
EXCLUDED_CLASSES = ("CORE WELLTAP", "CORE SPACER")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        netlist = Netlist(args.netlist, cells)
    except (NetlistError, OSError) as error:
        print("vt_share: %s" % error, file=sys.stderr)
        print("VT SHARE FAIL")
        return 1

    counts = {}
    areas = {}
    excluded = 0
    macros = 0
    unknown = []
    for name, (cell, _) in netlist.instances.items():
        if cell == "assign":
            continue
        kind = cells[cell]["class"]
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        if kind in EXCLUDED_CLASSES:
            excluded += 1
            continue
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        if not kind.startswith("CORE") or not match or match.group(1) not in FLAVOURS:
            unknown.append("%s (%s, class %s)" % (name, cell, kind or "none"))
            continue
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] = counts.get(flavour, 0) + 1
        areas[flavour] = areas.get(flavour, 0.0) + cells[cell]["area"]

    total = sum(counts.values())
    if total == 0 or unknown:
        for entry in unknown[:10]:
            print("cell of no known flavour: %s" % entry)
        print("vt_share: %d standard cells counted, %d of no known flavour" % (total, len(unknown)), file=sys.stderr)
        print("VT SHARE FAIL")
        return 1

    total_area = sum(areas.values())
    print("standard cells: %d (left out: %d taps, fillers and decaps, %d macros)" % (total, excluded, macros))
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavour in counts:
            print("  %-5s %7d cells  %5.1f%%   %9.1f um2  %5.1f%% of area"
                  % (flavour, counts[flavour], 100.0 * counts[flavour] / total, areas[flavour],
                     100.0 * areas[flavour] / total_area))
    share = counts.get("SLVT", 0) / float(total)
    print("SLVT share of cells: %.1f%% (limit %.0f%%)" % (100 * share, 100 * LIMIT))
    passed = share <= LIMIT
    print("VT SHARE %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a DEF or a flat Verilog netlist."""

import argparse
import re
import sys

from lefdef import Def, ReadError, read_lefs
from netlist import PORT, Netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
EXCLUDED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--verilog", help="flat gate-level netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    try:
        lef = read_lefs(args.lef)
        if args.def_file:
            masters = [component.master for component in Def(args.def_file, read_nets=False).components.values()]
        else:
            netlist = Netlist.from_verilog(args.verilog)
            masters = [master for name, master in netlist.instances.items() if name != PORT]
    except (OSError, ReadError, ValueError) as error:
        print(f"cannot read the design: {error}")
        print("FAIL")
        return 1

    counts = {}
    areas = {}
    unknown = set()
    unflavoured = set()
    for master in masters:
        macro = lef.macros.get(master)
        if macro is None:
            unknown.add(master)
            continue
        if macro.is_block() or not macro.is_core():
            continue
        if macro.is_filler() or macro.is_tap() or EXCLUDED.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            unflavoured.add(master)
            continue
        flavour = NAMES[match.group(1)]
        counts[flavour] = counts.get(flavour, 0) + 1
        areas[flavour] = areas.get(flavour, 0.0) + macro.area

    total_count = sum(counts.values())
    total_area = sum(areas.values())
    print(f"{'flavour':8} {'cells':>9} {'count %':>8} {'area um2':>11} {'area %':>7}")
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        if flavour not in counts:
            continue
        print(f"{flavour:8} {counts[flavour]:9d} {100 * counts[flavour] / total_count:8.2f} "
              f"{areas[flavour]:11.2f} {100 * areas[flavour] / total_area:7.2f}")
    print(f"{'total':8} {total_count:9d} {'':8} {total_area:11.2f}")

    failed = False
    if unknown:
        print(f"masters in no LEF: {', '.join(sorted(unknown)[:8])}")
        failed = True
    if unflavoured:
        print(f"standard cells of no known flavour: {', '.join(sorted(unflavoured)[:8])}")
        failed = True
    if total_count == 0:
        print("no standard cells found")
        failed = True
    else:
        share = 100 * counts.get("SLVT", 0) / total_count
        verdict = "ok" if share <= args.max_slvt_pct else "over"
        print(f"SLVT count share {share:.2f}% against at most {args.max_slvt_pct:g}%: {verdict}")
        failed = failed or share > args.max_slvt_pct
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

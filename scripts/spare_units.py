#!/usr/bin/env python3
"""Spare groups of a layout by the unit whose cells surround them, from the spare map and the routed DEF."""

import argparse
import csv
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from picture import UNITS, clock_tree, label_cells  # noqa: E402
from lefdef import Def, ReadError, read_lefs  # noqa: E402

GATES = {"AO22x1", "XOR2x1", "NAND2x1", "NOR2x1", "INVx1", "BUFx2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and bank LEF files")
    parser.add_argument("--spares", required=True, help="spare map of the same layout")
    parser.add_argument("--radius", type=float, default=15.0, help="reach of a group's neighbourhood, um")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    try:
        lef = read_lefs(args.lef)
        design = Def(args.def_file)
        with open(args.spares) as stream:
            rows = [row for row in csv.DictReader(line for line in stream if not line.startswith("#"))]
    except (OSError, ReadError, csv.Error) as error:
        print(f"cannot read: {error}")
        return 1
    if not rows:
        print("the spare map lists no spares")
        return 1

    groups = defaultdict(list)
    for row in rows:
        if row["instance"] not in design.components:
            print(f"{row['instance']} of the map is not in the DEF")
            return 1
        # a spare that an ECO has taken is no longer free
        taken = bool(row.get("eco"))
        groups[row["group"]].append((row["master"].split("_")[0], float(row["x_um"]), float(row["y_um"]), taken))

    clock_nets, _ = clock_tree(design, lef, args.clock)
    label = label_cells(design, lef, clock_nets)
    names = [unit[0] for unit in UNITS]
    places = []
    for name, unit in label.items():
        component = design.components[name]
        if name.startswith("spare_") or component.status is None:
            continue
        places.append((component.x, component.y, names[unit]))

    table = defaultdict(lambda: [0, 0, 0, 0])
    print(f"{'group':24} {'x':>7} {'y':>7}  unit (a grid group: of the cells within {args.radius:g} um)")
    for group, cells in sorted(groups.items()):
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        # a group placed for a unit counts for it, and a grid group for the unit of most cells round it
        near = Counter(unit for px, py, unit in places if abs(px - x) + abs(py - y) <= args.radius)
        unit = near.most_common(1)[0][0] if near else "none"
        for prefix, owner in (("spare_lane", "lanes"), ("spare_store", "column store"), ("spare_slot", "bank registers")):
            if group.startswith(prefix):
                unit = owner
        print(f"{group:24} {x:7.1f} {y:7.1f}  {unit}")
        entry = table[unit]
        entry[0] += 1
        entry[1] += sum(1 for cell in cells if cell[0] == "SDFHx1" and not cell[3])
        entry[2] += sum(1 for cell in cells if cell[0] in GATES and not cell[3])
        entry[3] += sum(1 for cell in cells if cell[3])

    print()
    print(f"{'unit':16} {'groups':>6} {'flops':>6} {'gates':>6} {'taken':>6}  (flops and gates free)")
    for unit in names + ["none"]:
        if unit in table:
            print(f"{unit:16} {table[unit][0]:6d} {table[unit][1]:6d} {table[unit][2]:6d} {table[unit][3]:6d}")
    print(f"{'total':16} {len(groups):6d} {sum(entry[1] for entry in table.values()):6d} "
          f"{sum(entry[2] for entry in table.values()):6d} {sum(entry[3] for entry in table.values()):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

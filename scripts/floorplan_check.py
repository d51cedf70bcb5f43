#!/usr/bin/env python3
"""Floorplan and scan targets of the block on a placed DEF and the flow's settings."""

import argparse
import os
import re
import sys

from lefdef import Def, ReadError, placed_rect, read_lefs, split_bus
from netlist import ChainTracer, Netlist

EDGE_TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.rows = []
        self.failed = False

    def add(self, item, value, limit, passed):
        self.rows.append((item, value, limit, "ok" if passed is True else ("--" if passed is None else "FAIL")))
        if passed is False:
            self.failed = True

    def show(self):
        widths = [max(len(str(row[column])) for row in self.rows + [("item", "value", "target", "")])
                  for column in range(3)]
        print(f"{'item':{widths[0]}}  {'value':{widths[1]}}  {'target':{widths[2]}}  verdict")
        for item, value, limit, verdict in self.rows:
            print(f"{item:{widths[0]}}  {str(value):{widths[1]}}  {str(limit):{widths[2]}}  {verdict}")


# make settings

def read_settings(paths, overrides):
    values = dict(os.environ)
    defined = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^(?:export\s+|override\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|::=|\+=|=)\s*(.*)$", line)
            if not match:
                continue
            name, operator, value = match.groups()
            value = expand(value.strip(), values)
            if operator == "?=" and name in defined:
                continue
            if operator == "+=" and name in defined:
                value = (defined[name] + " " + value).strip()
            defined[name] = value
            values[name] = value
    for override in overrides:
        name, _, value = override.partition("=")
        defined[name] = value
    return defined


def expand(value, values):
    def lookup(match):
        return values.get(match.group(1) or match.group(2), "")
    for _ in range(5):
        value = re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)|\$\{([A-Za-z_][A-Za-z0-9_]*)\}", lookup, value)
    return value


# geometry

def edge_of(rect, die):
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1], "north": die[3] - rect[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


def centre(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return dx, dy


def bank_index(name):
    parts = re.split(r"[./]", name)
    for part in reversed(parts[:-1] or parts):
        match = re.search(r"\[(\d+)\]$|_(\d+)$", part)
        if match:
            return int(match.group(1) or match.group(2))
    return None


def pin_side_in_bank(lef_macro, component, box):
    """Edge of the placed bank that holds its signal pins."""
    sides = {}
    for pin in lef_macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, rect in pin.shapes:
            placed = placed_rect(component.orient, lef_macro.width, lef_macro.height, (component.x, component.y), rect)
            side = edge_of(placed, box)
            sides[side] = sides.get(side, 0) + 1
    if not sides:
        return None
    return max(sides, key=sides.get)



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--config", nargs="+", default=[],
                        help="make files with the flow's settings, design first, then platform")
    parser.add_argument("--setting", nargs="*", default=[], help="NAME=VALUE to set after the make files")
    parser.add_argument("--bank-master", default="fakeram_256x128")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--bank-channel", type=float, default=6.0, help="free width on a bank's pin edge, um")
    parser.add_argument("--chains", type=int, default=8, help="scan chains expected; 0 before stitching")
    parser.add_argument("--floorplan", action="store_true",
                        help="a floorplan DEF: standard cells may be unplaced, and chains are not stitched yet")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--supply-layer", default="M7")
    parser.add_argument("--utilization", nargs=2, type=float, default=[45.0, 47.0], metavar=("MIN", "MAX"))
    parser.add_argument("--aspect", nargs=2, type=float, default=[1.8, 2.2], metavar=("MIN", "MAX"))
    parser.add_argument("--chain-spread-pct", type=float, default=10.0)
    args = parser.parse_args()

    if args.floorplan:
        args.chains = 0
    report = Report()
    try:
        lef = read_lefs(args.lef)
        design = Def(args.def_file, read_nets=args.chains > 0)
        settings = read_settings(args.config, args.setting)
        core = design.core_box(lef)
    except (OSError, ReadError, ValueError, StopIteration) as error:
        print(f"cannot read the inputs: {error}")
        print("FAIL")
        return 1

    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"die {width:.3f} x {height:.3f} um, core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f})")

    # outline
    aspect = width / height if height else 0
    report.add("die aspect ratio (width / height)", f"{aspect:.3f}", f"{args.aspect[0]:g} to {args.aspect[1]:g}",
               args.aspect[0] <= aspect <= args.aspect[1])

    # utilization
    unknown = sorted({component.master for component in design.components.values()
                      if component.master not in lef.macros})
    if unknown:
        report.add("masters found in the LEF files", f"missing {', '.join(unknown[:4])}", "all", False)
    cell_area = macro_area = 0.0
    unplaced = 0
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None:
            continue
        if component.status not in ("PLACED", "FIXED", "COVER") and (macro.is_block() or not args.floorplan):
            unplaced += 1
        if macro.is_block():
            macro_area += macro.area
        elif macro.is_core() and not macro.is_filler():
            cell_area += macro.area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    if args.floorplan:
        report.add("banks unplaced", unplaced, 0, unplaced == 0)
    else:
        report.add("instances placed", f"{len(design.components) - unplaced} of {len(design.components)}", "all",
                   unplaced == 0)
    report.add("core utilization %", f"{utilization:.2f} (cells {cell_area:.0f}, banks {macro_area:.0f}, "
               f"core {core_area:.0f} um2)", f"{args.utilization[0]:g} to {args.utilization[1]:g}",
               args.utilization[0] <= utilization <= args.utilization[1])

    # banks
    banks = {}
    for name, component in design.components.items():
        if component.master == args.bank_master:
            banks[name] = component
    report.add(f"{args.bank_master} instances", len(banks), args.banks, len(banks) == args.banks)
    bank_macro = lef.macros.get(args.bank_master)
    indexed = {}
    boxes = {}
    if banks and bank_macro is None:
        report.add("bank LEF", "missing", args.bank_master, False)
        banks = {}
    for name, component in banks.items():
        index = bank_index(name)
        if index is None or index in indexed:
            report.add(f"bank index of {name}", index, "unique", False)
            continue
        indexed[index] = name
        box = placed_rect(component.orient, bank_macro.width, bank_macro.height, (component.x, component.y),
                          (0, 0, bank_macro.width, bank_macro.height))
        boxes[index] = box
    middle = (core[0] + core[2]) / 2
    for index in sorted(boxes):
        box = boxes[index]
        name = indexed[index]
        component = banks[name]
        inside = box[0] >= core[0] - 1e-6 and box[2] <= core[2] + 1e-6 and box[1] >= core[1] - 1e-6 \
            and box[3] <= core[3] + 1e-6
        top_gap = core[3] - box[3]
        upright = box[3] - box[1] >= box[2] - box[0]
        half = "west" if box[2] <= middle + 1e-6 else ("east" if box[0] >= middle - 1e-6 else "on the centre line")
        wanted = "west" if index % 2 == 0 else "east"
        problems = [text for text, bad in (("outside the core", not inside), ("not upright", not upright),
                                           ("top edge off", not -1e-6 <= top_gap <= 1.0),
                                           (f"{half} half", half != wanted)) if bad]
        report.add(f"bank {index} ({name}, {component.orient})",
                   f"at ({box[0]:.2f}, {box[1]:.2f}), top gap {top_gap:.3f} um, {half}"
                   + (f": {', '.join(problems)}" if problems else ""),
                   f"in the core, upright, gap 0 to 1, {wanted}", not problems)

    # every bank's pins towards the gap between the groups, with a channel of its own
    for index in sorted(boxes):
        component = banks[indexed[index]]
        box = boxes[index]
        side = pin_side_in_bank(bank_macro, component, box)
        wanted = "east" if index % 2 == 0 else "west"
        if side == "east":
            ahead = [boxes[other][0] for other in boxes if other != index and boxes[other][0] >= box[2] - 1e-6
                     and min(box[3], boxes[other][3]) > max(box[1], boxes[other][1])]
            channel = min(ahead + [core[2]]) - box[2]
        else:
            ahead = [boxes[other][2] for other in boxes if other != index and boxes[other][2] <= box[0] + 1e-6
                     and min(box[3], boxes[other][3]) > max(box[1], boxes[other][1])]
            channel = box[0] - max(ahead + [core[0]])
        report.add(f"bank {index} pins ({component.orient} {side})", f"channel {channel:.3f} um",
                   f"{wanted}, channel >= {args.bank_channel:g}",
                   side == wanted and channel >= args.bank_channel - 1e-6)

    # keep-outs around the banks
    halo_settings = {name: settings[name] for name in
                     ("MACRO_PLACE_HALO", "MACRO_BLOCKAGE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")
                     if settings.get(name)}
    print("keep-out settings: " + (", ".join(f"{name} = {value}" for name, value in halo_settings.items())
                                   or "none found"))
    keep_x = keep_y = 0.0
    try:
        keep_x = float(settings.get("MACRO_ROWS_HALO_X", 0) or 0)
        keep_y = float(settings.get("MACRO_ROWS_HALO_Y", 0) or 0)
    except ValueError:
        report.add("row keep-out settings", "unreadable", "numbers", False)
    cell_boxes = []
    for component in design.components.values():
        macro = lef.macros.get(component.master)
        if macro is None or macro.is_block() or component.status not in ("PLACED", "FIXED"):
            continue
        cell_boxes.append(placed_rect(component.orient, macro.width, macro.height, (component.x, component.y),
                                      (0, 0, macro.width, macro.height)))
    for index in sorted(boxes):
        component = banks[indexed[index]]
        halo = component.halo
        need_x, need_y = keep_x, keep_y
        if halo:
            need_x = max(need_x, min(halo[0], halo[2]))
            need_y = max(need_y, min(halo[1], halo[3]))
        box = boxes[index]
        nearest_x = nearest_y = float("inf")
        for cell in cell_boxes:
            dx, dy = gap(box, cell)
            if dy <= need_y and dx < nearest_x:
                nearest_x = dx
            if dx <= need_x and dy < nearest_y:
                nearest_y = dy
        blockages = [blockage for blockage in design.blockages if blockage["component"] == indexed[index]]
        text = f"x {nearest_x:.3f}, y {nearest_y:.3f} um" + (f", DEF halo {halo}" if halo else "") + \
            (f", {len(blockages)} blockages" if blockages else "")
        report.add(f"bank {index} nearest cell", text, f"x >= {need_x:g}, y >= {need_y:g}",
                   nearest_x >= need_x - 1e-6 and nearest_y >= need_y - 1e-6)

    # pins
    signal_pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    wanted_side = {}
    for name in signal_pins:
        base = split_bus(name)[0]
        if base.startswith("score_") or base == "clk":
            wanted_side[name] = "south"
        elif base.startswith("chain_in_"):
            wanted_side[name] = "west"
        elif base.startswith("chain_out_"):
            wanted_side[name] = "east"
        elif base == "rst_n" or base.startswith("scan_"):
            wanted_side[name] = "north"
        else:
            wanted_side[name] = None
    sides = {}
    pin_boxes = {}
    pin_layers = {}
    misplaced = []
    for name, pin in signal_pins.items():
        rects = pin.rects()
        if not rects:
            misplaced.append(f"{name} (unplaced)")
            continue
        layer, rect = rects[0]
        pin_boxes[name] = rect
        pin_layers[name] = layer
        sides[name] = edge_of(rect, die)
        if wanted_side[name] is None:
            misplaced.append(f"{name} (not a port of the block)")
        elif sides[name] != wanted_side[name]:
            misplaced.append(f"{name} ({sides[name]})")
    report.add("signal pins on their edges", f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)}"
               + (f", wrong: {', '.join(misplaced[:4])}" if misplaced else ""), "all", not misplaced)
    if "clk" in pin_boxes:
        share = (centre(pin_boxes["clk"])[0] - die[0]) / width * 100
        report.add("clk from the west end of the south edge %", f"{share:.2f}", "at most 10", share <= 10)
    else:
        report.add("clk pin", "missing", "placed", False)

    partners = []
    for name in signal_pins:
        base, bit = split_bus(name)
        if base in ("chain_in_data", "chain_in_valid", "chain_in_credit"):
            other = {"chain_in_data": "chain_out_data", "chain_in_valid": "chain_out_valid",
                     "chain_in_credit": "chain_out_credit"}[base]
            partners.append((name, other if bit is None else f"{other}[{bit}]"))
    unpaired = []
    for west, east in sorted(partners):
        if west not in pin_boxes or east not in pin_boxes:
            unpaired.append(f"{west}/{east} missing")
            continue
        dy = abs(centre(pin_boxes[west])[1] - centre(pin_boxes[east])[1])
        if dy > 0.0005 or pin_layers[west] != pin_layers[east]:
            unpaired.append(f"{west} {pin_layers[west]} vs {east} {pin_layers[east]}, dy {dy:.3f}")
    report.add("chain pin pairs at the same y and layer", f"{len(partners) - len(unpaired)} of {len(partners)}"
               + (f", off: {'; '.join(unpaired[:3])}" if unpaired else ""), "all (69)",
               not unpaired and len(partners) == 69)

    lanes = {}
    for name in pin_boxes:
        base, bit = split_bus(name)
        if base == "score_tdata" and bit is not None:
            lanes.setdefault(bit // 40, []).append(centre(pin_boxes[name])[0])
    order_ok = len(lanes) == 16
    for lane in range(1, 16):
        if lane in lanes and lane - 1 in lanes and min(lanes[lane]) <= max(lanes[lane - 1]):
            order_ok = False
    spans = ", ".join(f"{min(lanes[lane]):.0f}-{max(lanes[lane]):.0f}" for lane in sorted(lanes)[:3])
    report.add("score_tdata lanes west to east", f"{len(lanes)} lanes ({spans}, ...)", "16 in order", order_ok)

    # layers
    try:
        top_index = lef.layer_index(args.top_layer)
        high = [f"{name} {layer}" for name, layer in pin_layers.items() if lef.layer_index(layer) > top_index]
        report.add(f"signal pins above {args.top_layer}", len(high) if not high else ", ".join(high[:4]), "none",
                   not high)
        for setting in ("MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
            value = settings.get(setting)
            if value is None:
                report.add(f"setting {setting}", "not set", f"{args.top_layer} or below", False)
            else:
                report.add(f"setting {setting}", value, f"{args.top_layer} or below",
                           lef.layer_index(value) <= top_index)
        value = settings.get("MAX_CLK_ROUTING_LAYER")
        if value:
            report.add("setting MAX_CLK_ROUTING_LAYER", value, f"{args.top_layer} or below",
                       lef.layer_index(value) <= top_index)
    except ReadError as error:
        report.add("layers", str(error), "known", False)
    supply = {name: pin for name, pin in design.pins.items() if pin.use in ("POWER", "GROUND")}
    supply_layers = sorted({layer for pin in supply.values() for layer, _ in pin.rects()})
    uses = {pin.use for pin in supply.values()}
    report.add("supply pin layers", ", ".join(supply_layers) or "no supply pins", args.supply_layer,
               supply_layers == [args.supply_layer] and uses == {"POWER", "GROUND"})

    # scan chains
    if args.chains > 0:
        try:
            tracer = ChainTracer(Netlist.from_def(design), lef)
            chains = [tracer.trace(index) for index in range(args.chains)]
            extra = [index for index in tracer.chain_count() if index >= args.chains]
            lengths = [len(chain["flops"]) for chain in chains]
            for chain in chains:
                report.add(f"scan chain {chain['index']} length", len(chain["flops"]),
                           "scan_in to scan_out", chain["error"] is None and len(chain["flops"]) > 0)
                if chain["error"]:
                    print(f"scan chain {chain['index']}: {chain['error']}")
            on_chains = {flop for chain in chains for flop in chain["flops"]}
            off_chains = [flop for flop in tracer.scan_flops() if flop not in on_chains]
            report.add("scan flops on no chain", len(off_chains) if not off_chains else
                       f"{len(off_chains)} ({', '.join(off_chains[:2])})", 0, not off_chains)
            report.add("scan ports beyond the chains", len(extra), 0, not extra)
            if min(lengths) > 0:
                spread = 100 * (max(lengths) - min(lengths)) / min(lengths)
                report.add("scan chain length spread %", f"{spread:.2f} ({min(lengths)} to {max(lengths)})",
                           f"at most {args.chain_spread_pct:g}", spread <= args.chain_spread_pct)
        except (ReadError, KeyError) as error:
            report.add("scan chains", f"cannot trace: {error}", "traced", False)
    else:
        report.add("scan chains", "not stitched yet (--floorplan or --chains 0)", "", None)

    report.show()
    print("FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

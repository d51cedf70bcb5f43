#!/usr/bin/env python3
"""Picture of the routed layout: standard cells by unit, the banks and the clock tree."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from lefdef import Def, ReadError, open_text, placed_rect, read_lefs, unescape  # noqa: E402

UNITS = [
    ("ingress", "u_ingress", 0x4e79a7),
    ("lanes", "g_lane", 0xf28e2b),
    ("column store", "u_column_store", 0x59a14f),
    ("posterior", "u_posterior", 0xe15759),
    ("traceback", "u_traceback", 0xb07aa1),
    ("emission", "u_traceback.u_emission", 0xedc948),
    ("chain", "u_chain", 0x17becf),
    ("sequencer", "u_sequencer", 0xff9da7),
    ("bank registers", "u_bank", 0x9c755f),
]
STYLES = {
    "other": 0xc8c8c8,
    "bank": 0xe8e8e8,
    "bank outline": 0x000000,
    "clock cells": 0x000000,
    "clock leaf": 0x858585,
    "clock gated": 0x303030,
    "clock root": 0x000000,
    "text": 0x000000,
    "die": 0x000000,
    "added": 0xd62728,
    "spare group": 0xd000d0,
}
OUTLINES = {"bank outline", "die", "spare group"}
WIDTHS = {"clock leaf": 0.08, "clock gated": 0.12, "clock root": 0.5}

# pins that say nothing about the unit of the cell that drives them
IGNORED_PINS = {"SI", "SE", "CLK", "clk"}


def named_unit(name):
    levels = [re.sub(r"\[\d+\]$", "", level) for level in name.split(".")[:-1]]
    # crfd16 holds crfd as u_crfd
    if levels[:1] == ["u_crfd"]:
        levels = levels[1:]
    for index, (_, prefix, _) in sorted(enumerate(UNITS), key=lambda item: -len(item[1][1])):
        depth = prefix.count(".") + 1
        if ".".join(levels[:depth]) == prefix:
            return index
    return None


def pin_direction(lef, design, instance, pin):
    macro = lef.macros[design.components[instance].master]
    return macro.pins[pin].direction if pin in macro.pins else "INPUT"


def clock_tree(design, lef, port):
    """Clock nets from the port through buffers, inverters and clock gates, each with its level, and the
    cells that pass the clock on."""
    outputs = defaultdict(list)
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin_direction(lef, design, instance, pin) == "OUTPUT":
                outputs[instance].append(net)

    level = {design.pins[port].net: "clock root"}
    cells = set()
    feeds_tree = set()
    frontier = list(level)
    while frontier:
        following = []
        for net in frontier:
            for instance, pin in design.nets.get(net, []):
                if instance == "PIN" or pin_direction(lef, design, instance, pin) != "INPUT":
                    continue
                macro = lef.macros[design.components[instance].master]
                gate = "GCLK" in macro.pins and pin == "CLK"
                buffer = len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1
                if not (gate or buffer):
                    continue
                feeds_tree.add(net)
                if instance in cells:
                    continue
                cells.add(instance)
                for driven in outputs[instance]:
                    if driven not in level:
                        level[driven] = "clock gated" if gate or level[net] == "clock gated" else "clock root"
                        following.append(driven)
        frontier = following
    for net in level:
        if net not in feeds_tree:
            level[net] = "clock leaf"
    return level, cells


def label_cells(design, lef, clock_nets):
    """Unit of every standard cell, by name or by connectivity.

    A cell with a hierarchical name (the flops and clock gates) takes the unit of its name. Every other cell
    takes the unit of the nearest named cells that its output reaches through data pins, by majority at that
    distance. A cell whose output reaches none (port drivers, scan links) takes the unit of the nearest named
    cells that drive it. Scan, clock and bank pins are not followed, and a cell that neither rule reaches
    (the scan enable tree, for example) stays unlabelled.
    """
    drivers = defaultdict(set)
    loads = defaultdict(set)
    for net, pins in design.nets.items():
        if net in clock_nets:
            continue
        sources, sinks = [], []
        for instance, pin in pins:
            if instance == "PIN" or lef.macros[design.components[instance].master].is_block():
                continue
            if pin_direction(lef, design, instance, pin) == "OUTPUT":
                sources.append(instance)
            elif pin not in IGNORED_PINS:
                sinks.append(instance)
        for sink in sinks:
            drivers[sink].update(sources)
        for source in sources:
            loads[source].update(sinks)

    label = {}
    for name, component in design.components.items():
        macro = lef.macros[component.master]
        if macro.is_core() and not macro.is_filler() and not macro.is_tap():
            unit = named_unit(name)
            if unit is not None:
                label[name] = unit

    for neighbours in (drivers, loads):
        frontier = list(label)
        while frontier:
            votes = defaultdict(Counter)
            for instance in frontier:
                for neighbour in neighbours[instance]:
                    if neighbour not in label:
                        votes[neighbour][label[instance]] += 1
            for instance, counter in votes.items():
                label[instance] = min(counter, key=lambda unit: (-counter[unit], unit))
            frontier = list(votes)
    return label


def clock_wires(path, nets):
    """Routed segments of the given nets, by net, as (x0, y0, x1, y1) in DEF units."""
    wires = defaultdict(list)
    inside = False
    words = []
    with open_text(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words += line.split()
            if not words or words[-1] != ";":
                continue
            if words[0] == "-" and unescape(words[1]) in nets:
                wires[unescape(words[1])] += segments(words)
            words = []
    return wires


def segments(words):
    found = []
    previous = None
    routing = False
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            routing, previous = True, None
            position += 2
        elif word in ("+", ";"):
            routing = False
            position += 1
        elif word == "RECT":
            position = words.index(")", position) + 1
        elif word == "(" and routing:
            close = words.index(")", position)
            x = previous[0] if words[position + 1] == "*" else int(words[position + 1])
            y = previous[1] if words[position + 2] == "*" else int(words[position + 2])
            if previous is not None and (x, y) != previous:
                found.append((previous[0], previous[1], x, y))
            previous = (x, y)
            position = close + 1
        else:
            position += 1
    return found


def text(layout, string, height, x, y, centered=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / generator.dheight())
    box = region.bbox()
    left = x / layout.dbu - (box.center().x if centered else box.left)
    return region.moved(int(left), int(y / layout.dbu - box.bottom))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and bank LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1500, help="image width in pixels")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--added", nargs="*", default=[],
                        help="records whose 'cells added' sections name cells to mark, such as an ECO's")
    parser.add_argument("--spares", help="spare map whose groups to mark")
    args = parser.parse_args()

    try:
        lef = read_lefs(args.lef)
        design = Def(args.def_file)
    except (OSError, ReadError) as error:
        print(f"cannot read the layout: {error}")
        return 1
    missing = sorted({component.master for component in design.components.values()} - set(lef.macros))
    if missing:
        print(f"masters in no LEF: {', '.join(missing[:5])}")
        return 1
    if args.clock not in design.pins:
        print(f"no port {args.clock}")
        return 1

    spares = defaultdict(list)
    if args.spares:
        try:
            with open(args.spares) as stream:
                for row in csv.DictReader(line for line in stream if not line.startswith("#")):
                    spares[row["group"]].append(row["instance"])
        except (OSError, KeyError, csv.Error) as error:
            print(f"cannot read the spare map: {error}")
            return 1
        if not spares:
            print(f"no spares in {args.spares}")
            return 1
    spare_groups = spares
    spares = {name for names in spare_groups.values() for name in names}
    unknown = sorted(spares - set(design.components))
    if unknown:
        print(f"spares not in the layout, such as {unknown[0]}")
        return 1

    clock_level, tree_cells = clock_tree(design, lef, args.clock)
    label = label_cells(design, lef, clock_level)
    wires = clock_wires(args.def_file, clock_level)
    if not wires:
        print(f"no routing found on the {len(clock_level)} clock nets")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("crfd")
    kinds = [unit[0] for unit in UNITS] + list(STYLES)
    layer = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}

    # standard cells
    counts = Counter()
    areas = defaultdict(db.Region)
    banks = []
    for name, component in design.components.items():
        macro = lef.macros[component.master]
        rect = placed_rect(component.orient, macro.width, macro.height, (component.x, component.y),
                           (0, 0, macro.width, macro.height))
        box = db.DBox(*rect).to_itype(layout.dbu)
        if macro.is_block():
            banks.append((name, box))
            continue
        if macro.is_filler() or macro.is_tap() or not macro.is_core() or name in spares:
            continue
        if name in tree_cells:
            kind = "clock cells"
        elif name in label:
            kind = UNITS[label[name]][0]
        else:
            kind = "other"
        counts[kind] += 1
        areas[kind].insert(box)

    # Gaps of up to 1 um between cells of one unit are closed, because single cells are a pixel or two
    # wide and the units would otherwise read as noise.
    gap = int(0.5 / layout.dbu)
    for kind, region in areas.items():
        top.shapes(layer[kind]).insert(region.merged().sized(gap).sized(-gap))

    # banks, numbered from the instance name
    for name, box in banks:
        top.shapes(layer["bank"]).insert(box)
        top.shapes(layer["bank outline"]).insert(box)
        match = re.match(r"^u_bank\[(\d+)\]", name)
        if match:
            center = box.center().to_dtype(layout.dbu)
            top.shapes(layer["text"]).insert(text(layout, match.group(1), 9.0, center.x, center.y - 4.5, True))

    # clock nets by level
    regions = defaultdict(db.Region)
    for net, net_wires in wires.items():
        kind = clock_level[net]
        width = int(WIDTHS[kind] / layout.dbu)
        for x0, y0, x1, y1 in net_wires:
            regions[kind].insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width, width // 2, width // 2))
    for kind, region in regions.items():
        top.shapes(layer[kind]).insert(region.merged())
    clock_pins = design.pins[args.clock].rects()
    if clock_pins:
        pin = db.DBox(*clock_pins[0][1]).center()
        marker = db.DBox(pin.x - 1.2, pin.y - 1.2, pin.x + 1.2, pin.y + 1.2) & db.DBox(*design.die)
        top.shapes(layer["clock root"]).insert(marker.to_itype(layout.dbu))
        top.shapes(layer["text"]).insert(text(layout, args.clock, 3.6, marker.right + 1.2, marker.bottom + 0.6))

    # cells that a record names, each marked 2 um wide, since most are a pixel at this scale
    added = set()
    for record in args.added:
        section = ""
        with open(record) as stream:
            for line in stream:
                heading = re.match(r"^(\S.*?) \d+$", line)
                if heading:
                    section = heading.group(1)
                elif section == "cells added" and line.startswith("  "):
                    added.add(unescape(line.split()[0]))
    marked = 0
    for name in added:
        component = design.components.get(name)
        if component is None:
            print(f"no cell {name} in the layout")
            return 1
        macro = lef.macros[component.master]
        rect = placed_rect(component.orient, macro.width, macro.height, (component.x, component.y),
                           (0, 0, macro.width, macro.height))
        centre = db.DBox(*rect).center()
        top.shapes(layer["added"]).insert(db.DBox(centre.x - 1.0, centre.y - 1.0, centre.x + 1.0, centre.y + 1.0)
                                          .to_itype(layout.dbu))
        marked += 1

    # spare groups, each marked 4 um wide round its cells
    for names in spare_groups.values():
        box = db.DBox()
        for name in names:
            component = design.components[name]
            macro = lef.macros[component.master]
            box += db.DBox(*placed_rect(component.orient, macro.width, macro.height, (component.x, component.y),
                                        (0, 0, macro.width, macro.height)))
        centre = box.center()
        top.shapes(layer["spare group"]).insert(db.DBox(centre.x - 2.0, centre.y - 2.0, centre.x + 2.0,
                                                        centre.y + 2.0).to_itype(layout.dbu))

    die = db.DBox(*design.die)
    top.shapes(layer["die"]).insert(die.to_itype(layout.dbu))

    # legend under the die
    entries = [(unit[0], unit[0]) for unit in UNITS] + [("other", "other cells"), ("bank", "bank"),
                                                        ("clock root", "clock tree")]
    if added:
        entries.append(("added", "added cells"))
    if spare_groups:
        entries.append(("spare group", "spare groups"))
    columns = 6
    pitch = die.width() / columns
    for index, (kind, caption) in enumerate(entries):
        x = die.left + (index % columns) * pitch
        y = die.bottom - 11.0 - (index // columns) * 7.0
        swatch = db.DBox(x, y, x + 4.0, y + 4.0).to_itype(layout.dbu)
        top.shapes(layer[kind]).insert(swatch)
        if kind == "bank":
            top.shapes(layer["bank outline"]).insert(swatch)
        if kind == "spare group":
            top.shapes(layer["spare group"]).insert(swatch)
        top.shapes(layer["text"]).insert(text(layout, caption, 3.6, x + 5.5, y + 0.2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view_index = view.show_layout(layout, False)
    view.clear_layers()
    colors = dict(STYLES, **{unit[0]: unit[2] for unit in UNITS})
    for kind in kinds:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer[kind]).layer}/0@{view_index + 1}"
        node.fill_color = node.frame_color = colors[kind]
        node.dither_pattern = 1 if kind in OUTLINES else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    frame = top.dbbox().enlarged(3.0, 3.0)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, frame, False)

    levels = Counter(clock_level.values())
    print(f"clock: {len(clock_level)} nets ({levels['clock root']} root, {levels['clock gated']} gated, "
          f"{levels['clock leaf']} leaf), {len(tree_cells)} buffers and gates, "
          f"{sum(len(found) for found in wires.values())} wire segments")
    for kind in [unit[0] for unit in UNITS] + ["other", "clock cells"]:
        print(f"{kind:16} {counts[kind]:7d} cells")
    print(f"banks: {len(banks)}")
    if added:
        print(f"added cells marked: {marked}")
    if spare_groups:
        print(f"spare groups marked: {len(spare_groups)} ({len(spares)} cells)")
    print(f"wrote {args.out}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())

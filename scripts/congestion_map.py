#!/usr/bin/env python3
"""Draws the global router's overflowing gcells over the banks and the die outline."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

BANK_MASTER = "fakeram_256x128"


def read_def(path):
    """Die area, units and the banks' placed boxes of a DEF (LEF sizes given)."""
    units, die, banks = 1000, None, []
    component = re.compile(r"-\s+(\S+)\s+" + BANK_MASTER + r"\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in corners.groups()]
    for match in component.finditer(text):
        name = match.group(1).replace("\\", "")
        index = int(re.findall(r"\d+", name)[0])
        banks.append((index, int(match.group(2)) / units, int(match.group(3)) / units, match.group(4)))
    return die, banks


def read_overflow(path):
    """Boxes of the gcells that the report lists, with their excess tracks."""
    boxes = []
    entry = None
    with open(path) as stream:
        for line in stream:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                entry = int(found.group(2)) - int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                boxes.append(([float(value) for value in found.groups()], entry or 1))
                entry = None
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--bank-size", nargs=2, type=float, default=[16.72, 84.0])
    parser.add_argument("--title", default="")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    die, banks = read_def(args.def_path)
    overflow = read_overflow(args.congestion)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    die_layer = layout.layer(1, 0)
    bank_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    hot_layers = [layout.layer(10 + level, 0) for level in range(3)]

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(die_layer).insert(box(*die))
    width, height = args.bank_size
    for index, x, y, orient in banks:
        rotated = orient in ("R90", "R270", "MXR90", "MYR90")
        w, h = (height, width) if rotated else (width, height)
        top.shapes(bank_layer).insert(box(x, y, x + w, y + h))
        top.shapes(text_layer).insert(db.DText(f"bank {index}", db.DTrans(db.DVector(x + 1.5, y + h / 2))))
    for (x0, y0, x1, y1), excess in overflow:
        grown = 0.6
        level = min(max(excess, 1), 3) - 1
        top.shapes(hot_layers[level]).insert(box(x0 - grown, y0 - grown, x1 + grown, y1 + grown))
    if args.title:
        top.shapes(text_layer).insert(db.DText(args.title, db.DTrans(db.DVector(die[0] + 2, die[1] + 2))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3")
    handle = view.show_layout(layout, False)
    styles = [(die_layer, "#000000", "#ffffff", 0), (bank_layer, "#303030", "#c8c8c8", 0),
              (text_layer, "#000000", "#000000", 1), (hot_layers[0], "#e08000", "#e08000", 0),
              (hot_layers[1], "#d00000", "#d00000", 0), (hot_layers[2], "#600000", "#600000", 0)]
    for layer_index, frame, fill, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.source_cellview = handle
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    aspect = (die[3] - die[1] + 4) / (die[2] - die[0] + 4)
    view.save_image(args.png, args.width, int(args.width * aspect))
    print(f"{len(overflow)} overflowing gcells drawn, {len(banks)} banks, {args.png}")


if __name__ == "__main__":
    main()

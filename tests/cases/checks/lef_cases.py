#!/usr/bin/env python3
"""Abstracts and DEFs of the crfd die for scripts/lef_check.py: one that meets every rule, then one a rule broken."""

import argparse
import copy
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "lef_check.py")

TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")
SPACING = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
WIDTH, HEIGHT = 324000, 164160
TRACK = 144
RULES = ["macro size", "pin names and directions", "pin layers, shapes and positions", "chain pin pairs",
         "obstruction over M1 to M7", "pin access left open", "nothing on M8 and M9"]


def edge_pin(side, offset, layer="M4"):
    if side == "west":
        return (layer, (0, offset - 12, 192, offset + 12))
    if side == "east":
        return (layer, (WIDTH - 192, offset - 12, WIDTH, offset + 12))
    if side == "south":
        return (layer, (offset - 12, 0, offset + 12, 192))
    return (layer, (offset - 12, HEIGHT - 192, offset + 12, HEIGHT))


def design():
    pins = {}

    def add(name, direction, shapes, use="SIGNAL"):
        pins[name] = {"direction": direction, "use": use, "shapes": list(shapes)}

    chain = [("data[0]", 0), ("data[1]", 1), ("data[2]", 2), ("data[3]", 3), ("valid", 5)]
    for field, step in chain:
        add(f"chain_in_{field}", "INPUT", [edge_pin("west", 12588 + 816 * step)])
        add(f"chain_out_{field}", "OUTPUT", [edge_pin("east", 12588 + 816 * step)])
    for bit in range(2):
        add(f"chain_in_credit[{bit}]", "OUTPUT", [edge_pin("west", 65196 + 768 * bit)])
        add(f"chain_out_credit[{bit}]", "INPUT", [edge_pin("east", 65196 + 768 * bit)])
    add("clk", "INPUT", [edge_pin("south", 2172, "M5")])
    for index, name in enumerate(["score_tvalid", "score_tlast", "score_tready"]):
        add(name, "OUTPUT" if name == "score_tready" else "INPUT", [edge_pin("south", 160020 + TRACK * 4 * index, "M5")])
    for index, name in enumerate(["rst_n", "scan_en", "scan_out[0]"]):
        add(name, "OUTPUT" if name.startswith("scan_out") else "INPUT", [edge_pin("north", 154476 + TRACK * 4 * index, "M5")])
    for index, (name, use) in enumerate([("VDD", "POWER"), ("VSS", "GROUND")]):
        straps = [("M7", (x - 272, 2151, x + 272, 162009)) for x in range(10800 + 5400 * index, WIDTH - 5000, 10800)]
        add(name, "INOUT", straps, use)
    return pins


def complement(holes):
    """Rectangles that cover the macro outside the holes, in vertical slabs."""
    xs = sorted({0, WIDTH} | {x for hole in holes for x in (hole[0], hole[2])})
    rects = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        bottom = 0
        for low, high in spans:
            if low > bottom:
                rects.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < HEIGHT:
            rects.append((left, bottom, right, HEIGHT))
    return rects


def obstructions(pins, clearance=True):
    layers = {}
    for layer in [f"M{index}" for index in range(1, 8)]:
        grow = SPACING[layer] if clearance else 0
        holes = [(max(rect[0] - grow, 0), max(rect[1] - grow, 0), min(rect[2] + grow, WIDTH), min(rect[3] + grow, HEIGHT))
                 for pin in pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        layers[layer] = complement(holes)
    return layers


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def write_lef(path, pins, blocked, size=(WIDTH, HEIGHT)):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO crfd", "  FOREIGN crfd 0 0 ;", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {microns(size[0])} BY {microns(size[1])} ;"]
    for name, pin in sorted(pins.items()):
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        for layer, rect in pin["shapes"]:
            lines += [f"      LAYER {layer} ;", f"        RECT  {' '.join(microns(value) for value in rect)} ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, rects in blocked.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in rects]
    lines += ["  END", "END crfd", "END LIBRARY"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_def(path, pins):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN crfd ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;", f"PINS {len(pins)} ;"]
    for name, pin in sorted(pins.items()):
        # every port at the centre of its first shape, as the flow writes them
        first = pin["shapes"][0][1]
        x, y = (first[0] + first[2]) // 2, (first[1] + first[3]) // 2
        special = " + SPECIAL" if pin["use"] != "SIGNAL" else ""
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {pin['direction']} + USE {pin['use']}")
        lines.append("      + PORT")
        for layer, rect in pin["shapes"]:
            lines.append(f"        + LAYER {layer} ( {rect[0] - x} {rect[1] - y} ) ( {rect[2] - x} {rect[3] - y} )")
        lines.append(f"        + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", "END DESIGN"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def moved(shape, dx=0, dy=0, layer=None):
    rect = shape[1]
    return (layer or shape[0], (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy))


def build(name):
    """The case's LEF pins, DEF pins, obstructions, macro size and the rule it breaks."""
    pins = design()
    layout = copy.deepcopy(pins)
    size = (WIDTH, HEIGHT)
    rule = None
    if name == "macro_short":
        size, rule = (WIDTH, HEIGHT - 2160), "macro size"
    elif name == "pin_missing":
        del pins["score_tlast"]
        rule = "pin names and directions"
    elif name == "pin_direction":
        pins["chain_in_credit[0]"]["direction"] = "INPUT"
        rule = "pin names and directions"
    elif name == "pin_moved":
        pins["score_tvalid"]["shapes"] = [moved(pins["score_tvalid"]["shapes"][0], dx=TRACK)]
        rule = "pin layers, shapes and positions"
    elif name == "pin_layer":
        pins["rst_n"]["shapes"] = [moved(pins["rst_n"]["shapes"][0], layer="M3")]
        rule = "pin layers, shapes and positions"
    elif name == "chain_offset":
        for side in (pins, layout):
            side["chain_out_data[1]"]["shapes"] = [moved(side["chain_out_data[1]"]["shapes"][0], dy=2 * TRACK)]
        rule = "chain pin pairs"
    elif name == "chain_layer":
        for side in (pins, layout):
            side["chain_in_credit[1]"]["shapes"] = [moved(side["chain_in_credit[1]"]["shapes"][0], layer="M6")]
        rule = "chain pin pairs"
    elif name == "supply_on_m8":
        for side in (pins, layout):
            side["VDD"]["shapes"].append(("M8", (0, 80000, WIDTH, 81600)))
        rule = "nothing on M8 and M9"
    blocked = obstructions(pins)
    if name == "obstruction_gap":
        blocked["M3"] = [(0, 0, WIDTH, HEIGHT // 2), (0, HEIGHT // 2 + 1000, WIDTH, HEIGHT)]
        rule = "obstruction over M1 to M7"
    elif name == "obstruction_over_pins":
        blocked["M5"] = [(0, 0, WIDTH, HEIGHT)]
        rule = "pin access left open"
    elif name == "obstruction_at_pins":
        blocked = obstructions(pins, clearance=False)
        rule = "pin access left open"
    elif name == "obstruction_on_m9":
        blocked["M9"] = [(0, 0, WIDTH, HEIGHT)]
        rule = "nothing on M8 and M9"
    return pins, layout, blocked, size, rule


CASES = ["good", "macro_short", "pin_missing", "pin_direction", "pin_moved", "pin_layer", "chain_offset",
         "chain_layer", "obstruction_gap", "obstruction_over_pins", "obstruction_at_pins", "supply_on_m8", "obstruction_on_m9"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = 0
    for name in CASES:
        pins, layout, blocked, size, rule = build(name)
        lef, layout_def = os.path.join(args.out, f"{name}.lef"), os.path.join(args.out, f"{name}.def")
        write_lef(lef, pins, blocked, size)
        write_def(layout_def, layout)
        command = [sys.executable, CHECK, "--lef", lef, "--def", layout_def, "--die", "324.00", "164.16",
                   "--tech-lef", TECH_LEF]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        with open(os.path.join(args.out, f"{name}.txt"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        failing = set()
        for line in lines:
            for known in RULES:
                fields = line[len(known):].split()
                if line.startswith(known) and len(fields) == 2 and fields[1].isdigit() and int(fields[1]) > 0:
                    failing.add(known)
        if rule is None:
            ok = result.returncode == 0 and lines[-1:] == ["PASS"]
        else:
            ok = result.returncode == 1 and lines[-1:] == ["FAIL"] and failing == {rule}
        failures += not ok
        first = next((line[len("fault: "):] for line in lines if line.startswith("fault: ")), "PASS")
        print(f"{name:22} exit {result.returncode}  {'as expected' if ok else 'UNEXPECTED'}  {first}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

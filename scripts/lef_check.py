#!/usr/bin/env python3
"""Compares the block's abstract LEF with the final DEF and the frozen die."""

import argparse
import sys

from lefdef import ReadError, layer_spacing, tokens, transform, unescape

BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
FREE_LAYERS = ["M8", "M9"]


class Abstract:
    def __init__(self, path, macro_name, units):
        self.units = units
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = {}
        stream = tokens(path)
        found = False
        for token in stream:
            if token == "MACRO" and next(stream) == macro_name:
                self._read_macro(stream, macro_name)
                found = True
                break
        if not found:
            raise ReadError(f"{path} has no macro {macro_name}")
        if self.size is None:
            raise ReadError(f"{path}: macro {macro_name} has no SIZE")

    def _dbu(self, word):
        return round(float(word) * self.units)

    def _rect(self, stream, where):
        values = [next(stream) for _ in range(4)]
        if values[0] == "MASK":
            values = values[2:] + [next(stream), next(stream)]
        if next(stream) != ";":
            raise ReadError(f"{where}: a RECT with more than four numbers")
        x0, y0, x1, y1 = (self._dbu(value) for value in values)
        return (min(x0, x1) + self.origin[0], min(y0, y1) + self.origin[1],
                max(x0, x1) + self.origin[0], max(y0, y1) + self.origin[1])

    def _read_macro(self, stream, name):
        previous = None
        for token in stream:
            if previous == "END" and token == name:
                return
            previous = token
            if token == "SIZE":
                width = self._dbu(next(stream))
                next(stream)
                self.size = (width, self._dbu(next(stream)))
            elif token == "ORIGIN":
                self.origin = (self._dbu(next(stream)), self._dbu(next(stream)))
            elif token == "PIN":
                self._read_pin(stream)
            elif token == "OBS":
                self._read_obstructions(stream)
        raise ReadError(f"the LEF ends inside macro {name}")

    def _read_pin(self, stream):
        name = unescape(next(stream))
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        self.pins[name] = pin
        layer = None
        previous = None
        for token in stream:
            if previous == "END" and unescape(token) == name:
                return
            previous = token
            if token == "DIRECTION":
                pin["direction"] = next(stream)
            elif token == "USE":
                pin["use"] = next(stream)
            elif token == "LAYER":
                layer = next(stream)
            elif token == "RECT":
                pin["shapes"].append((layer, self._rect(stream, f"pin {name}")))
            elif token in ("POLYGON", "VIA"):
                raise ReadError(f"pin {name}: {token} shapes are not read by this check")
        raise ReadError(f"the LEF ends inside pin {name}")

    def _read_obstructions(self, stream):
        layer = None
        for token in stream:
            if token == "END":
                return
            if token == "LAYER":
                layer = next(stream)
            elif token == "RECT":
                self.obstructions.setdefault(layer, []).append(self._rect(stream, "OBS"))
            elif token in ("POLYGON", "VIA"):
                raise ReadError(f"OBS: {token} shapes are not read by this check")
        raise ReadError("the LEF ends inside OBS")


class Layout:
    """DIEAREA and PINS of a DEF; reading stops after the pins, so the rest of a large DEF is never parsed."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.pins = {}
        stream = tokens(path)
        for token in stream:
            if token == "UNITS":
                next(stream)
                next(stream)
                self.units = int(next(stream))
            elif token == "DIEAREA":
                self._read_die(stream)
            elif token == "PINS":
                self._read_pins(stream)
                break
        if self.units is None or self.die is None:
            raise ReadError(f"{path}: no UNITS or no DIEAREA ahead of the pins")

    def _point(self, stream):
        if next(stream) != "(":
            raise ReadError("DEF point expected")
        x, y = int(next(stream)), int(next(stream))
        if next(stream) != ")":
            raise ReadError("DEF point not closed")
        return x, y

    def _read_die(self, stream):
        points = []
        for word in stream:
            if word == ";":
                break
            if word == "(":
                points.append((int(next(stream)), int(next(stream))))
                next(stream)
        if len(points) != 2:
            raise ReadError("DIEAREA is not a rectangle")
        self.die = (min(p[0] for p in points), min(p[1] for p in points),
                    max(p[0] for p in points), max(p[1] for p in points))

    def _read_pins(self, stream):
        next(stream)
        next(stream)
        pin = port = None
        for token in stream:
            if token == "END":
                if next(stream) != "PINS":
                    raise ReadError("PINS not closed")
                break
            if token == "-":
                name = unescape(next(stream))
                pin = {"direction": "INPUT", "use": "SIGNAL", "ports": []}
                self.pins[name] = pin
                port = None
            elif pin is None:
                continue
            elif token == "DIRECTION":
                pin["direction"] = next(stream)
            elif token == "USE":
                pin["use"] = next(stream)
            elif token == "PORT":
                port = {"shapes": [], "at": None, "orient": "N"}
                pin["ports"].append(port)
            elif token in ("LAYER", "POLYGON", "VIA"):
                if token != "LAYER":
                    raise ReadError(f"pin {name}: {token} shapes are not read by this check")
                if port is None:
                    port = {"shapes": [], "at": None, "orient": "N"}
                    pin["ports"].append(port)
                layer = next(stream)
                word = next(stream)
                while word != "(":
                    next(stream)
                    word = next(stream)
                lower = (int(next(stream)), int(next(stream)))
                next(stream)
                port["shapes"].append((layer, lower + self._point(stream)))
            elif token in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "at": None, "orient": "N"}
                    pin["ports"].append(port)
                port["at"] = self._point(stream)
                port["orient"] = next(stream)

    def shapes(self, name):
        found = []
        for port in self.pins[name]["ports"]:
            if port["at"] is None:
                raise ReadError(f"DEF pin {name} is not placed")
            x, y = port["at"][0] - self.die[0], port["at"][1] - self.die[1]
            for layer, rect in port["shapes"]:
                x0, y0 = transform(port["orient"], 0, 0, rect[0], rect[1])
                x1, y1 = transform(port["orient"], 0, 0, rect[2], rect[3])
                found.append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
        return sorted(found)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def uncovered(rects, width, height):
    """A point of the macro that no rectangle covers, or None."""
    xs = sorted({0, width} | {min(max(x, 0), width) for rect in rects for x in (rect[0], rect[2])})
    for left, right in zip(xs, xs[1:]):
        if right <= left:
            continue
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reached = 0
        for bottom, top in spans:
            if bottom > reached:
                break
            reached = max(reached, top)
        if reached < height:
            return left, reached
    return None


def micron(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the block")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die in um")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for each layer's spacing around a pin")
    parser.add_argument("--macro", default="crfd")
    args = parser.parse_args()

    try:
        layout = Layout(args.layout)
        abstract = Abstract(args.lef, args.macro, layout.units)
    except (OSError, ReadError, StopIteration, ValueError) as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 1
    units = layout.units
    width, height = abstract.size
    rules = {}

    def record(rule, checked, faults):
        rules[rule] = (checked, faults)

    # outline
    die = (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1])
    frozen = (round(args.die[0] * units), round(args.die[1] * units))
    faults = []
    if abstract.size != die:
        faults.append(f"macro {micron(width, units)} x {micron(height, units)} um, "
                      f"DEF die {micron(die[0], units)} x {micron(die[1], units)} um")
    if abstract.size != frozen:
        faults.append(f"macro {micron(width, units)} x {micron(height, units)} um, "
                      f"frozen die {args.die[0]:.2f} x {args.die[1]:.2f} um")
    record("macro size", 1, faults)

    # names, directions and shapes
    faults = []
    for name in sorted(set(layout.pins) - set(abstract.pins)):
        faults.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(abstract.pins) - set(layout.pins)):
        faults.append(f"{name}: in the LEF, not in the DEF")
    common = sorted(set(layout.pins) & set(abstract.pins))
    for name in common:
        for key in ("direction", "use"):
            if abstract.pins[name][key] != layout.pins[name][key]:
                faults.append(f"{name}: {key} {abstract.pins[name][key]} in the LEF, {layout.pins[name][key]} in the DEF")
    record("pin names and directions", len(set(layout.pins) | set(abstract.pins)), faults)

    faults = []
    for name in common:
        expected = layout.shapes(name)
        found = sorted(abstract.pins[name]["shapes"])
        if found != expected:
            missing = [shape for shape in expected if shape not in found]
            extra = [shape for shape in found if shape not in expected]
            shown = lambda shape: f"{shape[0]} ({', '.join(micron(value, units) for value in shape[1])})"
            faults.append(f"{name}: DEF has {', '.join(map(shown, missing)) or 'nothing more'}, "
                          f"LEF has {', '.join(map(shown, extra)) or 'nothing more'}")
    record("pin layers, shapes and positions", len(common), faults)

    # chain pins in west and east pairs
    faults = []
    west = sorted(name for name in abstract.pins if name.startswith("chain_in_"))
    east = sorted(name for name in abstract.pins if name.startswith("chain_out_"))
    for name in east:
        if name.replace("chain_out_", "chain_in_", 1) not in abstract.pins:
            faults.append(f"{name}: no west partner")
    for name in west:
        partner = name.replace("chain_in_", "chain_out_", 1)
        if partner not in abstract.pins:
            faults.append(f"{name}: no east partner {partner}")
            continue
        west_edge = sorted((layer, rect[1], rect[3]) for layer, rect in abstract.pins[name]["shapes"] if rect[0] == 0)
        east_edge = sorted((layer, rect[1], rect[3]) for layer, rect in abstract.pins[partner]["shapes"] if rect[2] == width)
        if not west_edge:
            faults.append(f"{name}: no shape on the west edge")
        elif not east_edge:
            faults.append(f"{partner}: no shape on the east edge")
        elif west_edge != east_edge:
            shown = lambda edge: ", ".join(f"{layer} {micron(bottom, units)} to {micron(top, units)}"
                                           for layer, bottom, top in edge)
            faults.append(f"{name} at {shown(west_edge)}, {partner} at {shown(east_edge)}")
    record("chain pin pairs", len(west), faults)

    # obstructions
    # a pin's access is its shape and the layer's spacing around it
    cover_faults, access_faults = [], []
    spacing = layer_spacing(args.tech_lef)
    for layer in BLOCKED_LAYERS:
        blocked = abstract.obstructions.get(layer, [])
        if layer not in spacing:
            cover_faults.append(f"{layer}: no spacing in {args.tech_lef}")
            continue
        grow = round(spacing[layer] * units)
        pins = [(name, (rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow))
                for name, pin in abstract.pins.items() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        hole = uncovered(blocked + [rect for _, rect in pins], width, height)
        if hole is not None:
            cover_faults.append(f"{layer}: open at ({micron(hole[0], units)}, {micron(hole[1], units)}), "
                                f"{len(blocked)} obstruction rectangle{'s' if len(blocked) != 1 else ''}")
        covered = sorted({name for name, rect in pins if any(overlap(rect, block) for block in blocked)})
        if covered:
            access_faults.append(f"{layer}: the obstruction covers {len(covered)} pins ({', '.join(covered[:4])}"
                                 f"{', ...' if len(covered) > 4 else ''})")
    record("obstruction over M1 to M7", len(BLOCKED_LAYERS), cover_faults)
    record("pin access left open", len(BLOCKED_LAYERS), access_faults)

    faults = []
    for layer in FREE_LAYERS:
        pins = sorted({name for name, pin in abstract.pins.items() for shape_layer, _ in pin["shapes"]
                       if shape_layer == layer})
        if pins:
            faults.append(f"{layer}: pins {', '.join(pins[:4])}{', ...' if len(pins) > 4 else ''}")
        if abstract.obstructions.get(layer):
            count = len(abstract.obstructions[layer])
            faults.append(f"{layer}: {count} obstruction rectangle{'s' if count != 1 else ''}")
    record("nothing on M8 and M9", len(FREE_LAYERS), faults)

    print(f"{args.macro}: {micron(width, units)} x {micron(height, units)} um, {len(abstract.pins)} pins in the LEF, "
          f"{len(layout.pins)} in the DEF")
    print(f"{'rule':34}  {'checked':>7}  {'faults':>6}")
    for rule, (checked, faults) in rules.items():
        print(f"{rule:34}  {checked:7}  {len(faults):6}")
    failed = [(rule, fault) for rule, (_, faults) in rules.items() for fault in faults]
    for rule, fault in failed[:40]:
        print(f"fault: {rule}: {fault}")
    if len(failed) > 40:
        print(f"fault: {len(failed) - 40} more")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

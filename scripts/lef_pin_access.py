#!/usr/bin/env python3
"""Cuts each pin of a macro abstract, with its layer's spacing around it, out of the obstruction on its layer."""

import argparse
import re
import sys

from lefdef import layer_spacing


def subtract(box, holes):
    """Rectangles that cover box less the union of holes, by horizontal slabs."""
    x0, y0, x1, y1 = box
    cuts = sorted({y0, y1} | {value for hole in holes for value in (hole[1], hole[3]) if y0 < value < y1})
    pieces = []
    for bottom, top in zip(cuts, cuts[1:]):
        spans = sorted((max(hole[0], x0), min(hole[2], x1)) for hole in holes
                       if hole[1] <= bottom and hole[3] >= top and hole[2] > x0 and hole[0] < x1)
        start = x0
        for left, right in spans:
            if left > start:
                pieces.append((start, bottom, left, top))
            start = max(start, right)
        if start < x1:
            pieces.append((start, bottom, x1, top))
    # join equal spans of neighbouring slabs
    merged = []
    for piece in sorted(pieces, key=lambda p: (p[0], p[2], p[1])):
        if merged and merged[-1][0] == piece[0] and merged[-1][2] == piece[2] and abs(merged[-1][3] - piece[1]) < 1e-9:
            merged[-1] = (merged[-1][0], merged[-1][1], piece[2], piece[3])
        else:
            merged.append(piece)
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract with whole-layer obstructions")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spacing = layer_spacing(args.tech_lef)
    with open(args.lef) as stream:
        lines = stream.read().split("\n")

    pins = {}
    pin_layer = None
    in_pin = in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_pin = True
        elif words[:1] == ["END"] and in_pin and len(words) == 2 and not in_obs and words[1] != "PORT":
            in_pin = False
        elif words[:1] == ["OBS"]:
            in_obs = True
        elif in_pin and words[:1] == ["LAYER"]:
            pin_layer = words[1]
        elif in_pin and words[:1] == ["RECT"]:
            numbers = [float(value) for value in re.findall(r"-?[\d.]+", line)]
            pins.setdefault(pin_layer, []).append(tuple(numbers[:4]))

    out = []
    obs_layer = None
    in_obs = False
    cut_layers = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            obs_layer = words[1].rstrip(";")
        elif in_obs and words[:1] == ["RECT"] and obs_layer in pins:
            if obs_layer not in spacing:
                sys.exit(f"no spacing for layer {obs_layer} in {args.tech_lef}")
            box = tuple(float(value) for value in re.findall(r"-?[\d.]+", line)[:4])
            grow = spacing[obs_layer]
            holes = [(x0 - grow, y0 - grow, x1 + grow, y1 + grow) for x0, y0, x1, y1 in pins[obs_layer]]
            indent = line[:len(line) - len(line.lstrip())]
            for piece in subtract(box, holes):
                out.append(indent + "RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in piece) + " ;")
            cut_layers += 1
            continue
        out.append(line)

    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"pin access cut on {cut_layers} obstruction rectangles, layers {', '.join(sorted(pins))}")


if __name__ == "__main__":
    main()

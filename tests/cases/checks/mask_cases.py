#!/usr/bin/env python3
"""Pairs of small GDS files for scripts/mask_compare.py: layers changed or not, and inputs that it cannot compare."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "mask_compare.py")

DBU = 0.00025
BASE_LAYERS = ((1, 0), (2, 0), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0), (16, 0), (17, 0), (18, 0), (19, 0))
M1, M2, V1, M3 = (19, 0), (20, 0), (21, 0), (30, 0)

# case: (verdict, last line or a line that gives the reason)
CASES = {
    "same": ("PASS", "changed masks: none"),
    "m3_wire": ("PASS", "changed masks: M3"),
    "via_on_wires": ("PASS", "changed masks: V1"),
    "cell_gate_moved": ("PASS", "changed masks: Gate"),
    "file_missing": ("FAIL", "no such file"),
    "file_unreadable": ("FAIL", "cannot read"),
    "top_renamed": ("FAIL", "the top cells differ"),
    "two_tops": ("FAIL", "2 top cells"),
    "no_top": ("FAIL", "0 top cells"),
    "no_base_layers": ("FAIL", "absent from both files"),
    "layer_map_missing": ("FAIL", "cannot read the layer map"),
}


def um(value):
    return int(round(value / DBU))


def box(x0, y0, x1, y1):
    return db.Box(um(x0), um(y0), um(x1), um(y1))


def layout(top="crfd16", library=True, gate_shift=0.0, extra_wire=False, m1_patch=False, extra_via=False,
           second_top=False):
    result = db.Layout()
    result.dbu = DBU
    layers = {key: result.layer(*key) for key in BASE_LAYERS + (M2, V1, M3)}

    # a library cell with the kit's base layers, and a via cell
    cell = result.create_cell("INVx1_ASAP7_75t_L")
    if library:
        for offset, key in enumerate(BASE_LAYERS):
            shift = gate_shift if key == (7, 0) else 0.0
            cell.shapes(layers[key]).insert(box(shift, 0.018 * offset, 0.162 + shift, 0.018 * offset + 0.036))
    else:
        cell.shapes(layers[M1]).insert(box(0.0, 0.0, 0.162, 0.036))
    via = result.create_cell("VIA_VIA12")
    via.shapes(layers[M1]).insert(box(-0.036, -0.009, 0.036, 0.009))
    via.shapes(layers[V1]).insert(box(-0.009, -0.009, 0.009, 0.009))
    via.shapes(layers[M2]).insert(box(-0.009, -0.036, 0.009, 0.036))

    # top: cells in a row, M1 and M2 wires with a via at each end, and an M3 strap
    main = result.create_cell(top)
    for index in range(4):
        main.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.R0 if index % 2 else db.Trans.M0,
                                                                 um(1.0 + 0.5 * index), um(1.0))))
    main.shapes(layers[M1]).insert(box(1.0, 2.0, 3.0, 2.018))
    for x in (1.1, 2.9):
        main.insert(db.CellInstArray(via.cell_index(), db.Trans(um(x), um(2.009))))
    wire = main.shapes(layers[M2]).insert(db.Path([db.Point(um(1.1), um(2.0)), db.Point(um(1.1), um(4.0))], um(0.018)))
    wire.set_property(1, "net1")
    main.shapes(layers[M2]).insert(db.Path([db.Point(um(2.9), um(2.0)), db.Point(um(2.9), um(4.0))], um(0.018)))
    main.shapes(layers[M3]).insert(box(0.5, 3.9, 3.5, 3.936))
    if extra_wire:
        main.shapes(layers[M3]).insert(box(0.5, 4.5, 3.5, 4.536))
    if m1_patch:
        main.shapes(layers[M1]).insert(box(1.0, 2.98, 1.2, 3.02))
    if extra_via:
        main.insert(db.CellInstArray(via.cell_index(), db.Trans(um(1.1), um(3.0))))
    if second_top:
        result.create_cell("crfd16_spare").shapes(layers[M3]).insert(box(0.0, 0.0, 1.0, 0.036))
    return result


def write(result, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    result.write(path, options)


def make_case(name, folder):
    base = os.path.join(folder, "base.gds")
    changed = os.path.join(folder, "changed.gds")
    for path in (base, changed):
        if os.path.exists(path):
            os.remove(path)
    # the via of via_on_wires lands on M1 and M2 that both files hold, so that its cut alone changes the flat masks
    plain = dict(library=name != "no_base_layers", m1_patch=name == "via_on_wires")
    if name == "no_top":
        write(db.Layout(), changed)
    write(layout(**plain), base)
    if name in ("file_missing", "no_top"):
        return base, changed
    if name == "file_unreadable":
        with open(base, "rb") as stream:
            head = stream.read(8)
        with open(changed, "wb") as stream:
            stream.write(head + b"\x5a" * 120)
        return base, changed
    changes = {"m3_wire": dict(extra_wire=True), "via_on_wires": dict(extra_via=True),
               "cell_gate_moved": dict(gate_shift=0.054),
               "top_renamed": dict(top="crfd16_eco"), "two_tops": dict(second_top=True)}.get(name, {})
    write(layout(**plain, **changes), changed)
    return base, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failures = 0
    for name, (verdict, wanted) in CASES.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        base, changed = make_case(name, folder)
        command = [sys.executable, CHECK, "--base", base, "--gds", changed]
        if name == "layer_map_missing":
            command += ["--layer-map", os.path.join(folder, "asap7.lyp")]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "masks.txt"), "w") as stream:
            stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        if verdict == "PASS":
            ok = result.returncode == 0 and lines[-1:] == [wanted]
            shown = lines[-1] if lines else "nothing"
        else:
            ok = result.returncode == 1 and lines[-1:] == ["FAIL"] and any(wanted in line for line in lines[:-1])
            shown = lines[-2] if len(lines) > 1 else "nothing"
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {name:<18} exit {result.returncode}  {shown}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

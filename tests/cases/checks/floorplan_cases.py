#!/usr/bin/env python3
"""A small placed DEF of the crfd outline for scripts/floorplan_check.py, and variants that each miss one target."""

import argparse
import copy
import os
import subprocess
import sys

UNITS = 1000
ROW = 0.270
SITE = 0.054
DIE = (290.0, 145.0)
MARGIN = 2.16
BANK = (16.720, 84.000)
CHANNEL = 6.0
ROWS_HALO = 2.0
CHAIN_LENGTH = 10
CELL = "BUFx24_ASAP7_75t_L"
CELL_WIDTH = 1.620
FLOP = "SDFHx1_ASAP7_75t_L"
FLOP_WIDTH = 1.350


def um(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self):
        self.die = DIE
        rows = int((DIE[1] - 2 * MARGIN) / ROW)
        sites = int((DIE[0] - 2 * MARGIN) / SITE)
        self.core = (MARGIN, MARGIN, MARGIN + sites * SITE, MARGIN + rows * ROW)
        self.rows = rows
        self.sites = sites
        self.banks = {}
        self.cells = []
        self.pins = {}
        self.nets = {}
        self.config = {"MAX_ROUTING_LAYER": "M7", "IO_PLACER_H": "M4", "IO_PLACER_V": "M5",
                       "MACRO_ROWS_HALO_X": str(ROWS_HALO), "MACRO_ROWS_HALO_Y": str(ROWS_HALO)}
        self.supply_layer = "M7"
        self.chain_lengths = [CHAIN_LENGTH] * 8
        self.cell_count = 0
        self.build()

    def build(self):
        top = self.core[3]
        left = self.core[0] + 8.0
        right = self.core[2] - 8.0
        pitch = BANK[0] + CHANNEL + 2.0
        # even banks from the west, mirrored so that their pins face east; odd banks towards the east edge,
        # pins facing west; every bank with a channel of its own on its pin edge
        for slot, index in enumerate((0, 2, 4, 6)):
            self.banks[index] = [left + slot * pitch, top - BANK[1], "FN"]
        for slot, index in enumerate((7, 5, 3, 1)):
            self.banks[index] = [right - BANK[0] - slot * pitch, top - BANK[1], "N"]

        for side, names in self.pin_plan().items():
            for name, position in names:
                self.pins[name] = {"side": side, "at": position, "layer": "M4" if side in ("west", "east") else "M5"}

    def pin_plan(self):
        width, height = self.die
        south = [("clk", 6.0)]
        for bit in range(640):
            south.append((f"score_tdata[{bit}]", 30.0 + bit * 0.36))
        for offset, name in enumerate(("score_tvalid", "score_tready", "score_tlast", "score_tuser", "score_tid")):
            south.append((name, 266.0 + offset * 1.0))
        west = []
        east = []
        for bit in range(64):
            y = 20.0 + bit * 0.432
            west.append((f"chain_in_data[{bit}]", y))
            east.append((f"chain_out_data[{bit}]", y))
        west.append(("chain_in_valid", 50.0))
        east.append(("chain_out_valid", 50.0))
        for bit in range(4):
            west.append((f"chain_in_credit[{bit}]", 52.0 + bit * 0.432))
            east.append((f"chain_out_credit[{bit}]", 52.0 + bit * 0.432))
        north = [("rst_n", 140.0), ("scan_en", 141.0)]
        for bit in range(8):
            north.append((f"scan_in[{bit}]", 143.0 + bit * 0.864))
            north.append((f"scan_out[{bit}]", 150.0 + bit * 0.864))
        return {"south": south, "west": west, "east": east, "north": north}

    def direction(self, name):
        outputs = ("score_tready", "chain_in_credit", "chain_out_data", "chain_out_valid", "scan_out")
        return "OUTPUT" if name.split("[")[0] in outputs else "INPUT"

    def bank_box(self, index):
        x, y, _ = self.banks[index]
        return (x, y, x + BANK[0], y + BANK[1])

    def blocked(self, x0, y0, x1, y1):
        for index in self.banks:
            bx0, by0, bx1, by1 = self.bank_box(index)
            if x1 > bx0 - ROWS_HALO and x0 < bx1 + ROWS_HALO and y1 > by0 - ROWS_HALO and y0 < by1 + ROWS_HALO:
                return True
        return False

    def place_cells(self, utilization):
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        bank_area = len(self.banks) * BANK[0] * BANK[1]
        flops = sum(self.chain_lengths)
        taps = 2 * self.rows
        target = utilization / 100 * core_area - bank_area - flops * FLOP_WIDTH * ROW - taps * 0.108 * ROW
        count = int(target / (CELL_WIDTH * ROW))
        placed = []
        # taps at both row ends, flops first, then the area cells
        for row in range(self.rows):
            y = self.core[1] + row * ROW
            placed.append((f"TAP_{row}_west", "TAPCELL_ASAP7_75t_L", self.core[0], y))
            placed.append((f"TAP_{row}_east", "TAPCELL_ASAP7_75t_L", self.core[2] - 0.108, y))
        queue = [(f"u_chain{chain}.bit{bit}", FLOP, FLOP_WIDTH) for chain in range(8)
                 for bit in range(self.chain_lengths[chain])]
        queue += [(f"u_area.cell{index}", CELL, CELL_WIDTH) for index in range(count)]
        queue += [("u_chain2.buffer", "BUFx2_ASAP7_75t_L", 0.270), ("u_chain5.inverter", "INVx2_ASAP7_75t_L", 0.216)]
        row = 0
        x = self.core[0] + 0.216
        for name, master, width in queue:
            while True:
                if row >= self.rows:
                    raise SystemExit("the outline cannot hold the cells")
                y = self.core[1] + row * ROW
                if x + width > self.core[2] - 0.216:
                    row += 1
                    x = self.core[0] + 0.216
                    continue
                if self.blocked(x, y, x + width, y + ROW):
                    x += SITE * 10
                    continue
                break
            placed.append((name, master, x, y))
            x += width
        self.cells = placed

    def stitch(self):
        nets = {}
        for chain in range(8):
            previous = ("PIN", f"scan_in[{chain}]")
            flops = [f"u_chain{chain}.bit{bit}" for bit in range(self.chain_lengths[chain])]
            for bit, flop in enumerate(flops):
                net = f"scan_net_{chain}_{bit}"
                if chain == 2 and bit == 3:
                    nets[net] = [previous, ("u_chain2.buffer", "A")]
                    nets[net + "_buffered"] = [("u_chain2.buffer", "Y"), (flop, "SI")]
                elif chain == 5 and bit == 6:
                    nets[net] = [previous, ("u_chain5.inverter", "A")]
                    nets[net + "_inverted"] = [("u_chain5.inverter", "Y"), (flop, "SI")]
                else:
                    nets[net] = [previous, (flop, "SI")]
                previous = (flop, "QN")
            nets[f"scan_out_{chain}"] = [previous, ("PIN", f"scan_out[{chain}]")]
            nets[f"scan_en_{chain}"] = [(flop, "SE") for flop in flops]
        self.nets = nets

    def write(self, path):
        width, height = self.die
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN crfd ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;"]
        for row in range(self.rows):
            orient = "FS" if row % 2 else "N"
            lines.append(f"ROW ROW_{row} asap7sc7p5t {um(self.core[0])} {um(self.core[1] + row * ROW)} {orient} "
                         f"DO {self.sites} BY 1 STEP {um(SITE)} 0 ;")
        components = [(f"g_bank\\[{index}\\].u_bank.u_ram", "fakeram_256x128", *self.banks[index][:2],
                       self.banks[index][2], "FIXED") for index in sorted(self.banks)]
        components += [(name, master, x, y, "N", "PLACED") for name, master, x, y in self.cells]
        lines.append(f"COMPONENTS {len(components)} ;")
        for name, master, x, y, orient, status in components:
            lines.append(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins) + 2} ;")
        for name, pin in self.pins.items():
            side, at, layer = pin["side"], pin["at"], pin["layer"]
            if side == "south":
                shape, place = "( -12 -24 ) ( 12 24 )", (um(at), 24)
            elif side == "north":
                shape, place = "( -12 -24 ) ( 12 24 )", (um(at), um(height) - 24)
            elif side == "west":
                shape, place = "( -24 -12 ) ( 24 12 )", (24, um(at))
            else:
                shape, place = "( -24 -12 ) ( 24 12 )", (um(width) - 24, um(at))
            lines.append(f"    - {name} + NET {name} + DIRECTION {self.direction(name)} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER {layer} {shape} + PLACED ( {place[0]} {place[1]} ) N ;")
        for name, use, x in (("VDD", "POWER", 100.0), ("VSS", "GROUND", 110.0)):
            lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
            lines.append(f"      + PORT + LAYER {self.supply_layer} ( -500 -500 ) ( 500 500 ) "
                         f"+ FIXED ( {um(x)} {um(height / 2)} ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, members in self.nets.items():
            text = " ".join(f"( {instance} {pin} )" for instance, pin in members)
            lines.append(f"    - {net} {text} + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def write_config(self, path):
        with open(path, "w") as stream:
            for name, value in self.config.items():
                stream.write(f"export {name} = {value}\n")


def good():
    layout = Layout()
    layout.place_cells(46.0)
    layout.stitch()
    return layout


def variants():
    base = good()
    cases = {}

    def case(name, expected):
        layout = copy.deepcopy(base)
        cases[name] = (layout, expected)
        return layout

    case("bank_south", "bank 3 (").banks[3][1] = base.core[1] + 1.0
    layout = case("bank_wrong_half", "bank 0 (")
    layout.banks[0][0], layout.banks[1][0] = base.banks[1][0], base.banks[0][0]
    layout.banks[0][2], layout.banks[1][2] = base.banks[1][2], base.banks[0][2]
    case("bank_pins_away", "bank 4 pins").banks[4][2] = "N"
    case("bank_channel_narrow", "bank 2 pins").banks[4][0] = base.banks[2][0] + BANK[0] + 3.0
    case("pin_wrong_edge", "signal pins on their edges").pins["chain_out_valid"]["side"] = "west"
    case("score_pin_north", "signal pins on their edges").pins["score_tlast"]["side"] = "north"
    case("clock_east", "clk from the west end").pins["clk"]["at"] = 200.0
    case("chain_pin_offset", "chain pin pairs").pins["chain_out_data[17]"]["at"] += 0.864
    case("chain_pin_layer", "chain pin pairs").pins["chain_in_credit[2]"]["layer"] = "M6"
    layout = case("lanes_swapped", "score_tdata lanes")
    for bit in range(40):
        first, second = f"score_tdata[{120 + bit}]", f"score_tdata[{160 + bit}]"
        layout.pins[first]["at"], layout.pins[second]["at"] = base.pins[second]["at"], base.pins[first]["at"]
    case("pin_above_top_layer", "signal pins above").pins["rst_n"]["layer"] = "M8"
    case("routing_layer_setting", "setting MAX_ROUTING_LAYER").config["MAX_ROUTING_LAYER"] = "M9"
    case("supply_on_m6", "supply pin layers").supply_layer = "M6"
    layout = case("square_die", "die aspect ratio")
    layout.die = (290.0, 290.0)
    layout = case("utilization_low", "core utilization")
    layout.place_cells(38.0)
    layout = case("cell_in_halo", "bank 5 nearest cell")
    x, y, _ = base.banks[5]
    layout.cells.append(("u_area.intruder", CELL, x - 1.0, y + 10 * ROW))
    layout = case("broken_chain", "scan chain 4 length")
    del layout.nets["scan_net_4_5"]
    layout = case("chain_lengths", "scan chain length spread")
    layout.chain_lengths = [10, 10, 10, 10, 10, 10, 10, 12]
    layout.place_cells(46.0)
    layout.stitch()
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--check", default=os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts",
                                                         "floorplan_check.py"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = {"good": (good(), None)}
    cases.update(variants())
    failures = 0
    for name, (layout, expected) in cases.items():
        def_path = os.path.join(args.out, f"{name}.def")
        config_path = os.path.join(args.out, f"{name}.mk")
        layout.write(def_path)
        layout.write_config(config_path)
        command = [sys.executable, args.check, "--def", def_path, "--config", config_path, "--lef", *args.lef]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.out, f"{name}.log"), "w") as stream:
            stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        failed_items = [line for line in lines if line.rstrip().endswith("FAIL") and line.strip() != "FAIL"]
        if expected is None:
            ok = result.returncode == 0 and lines[-1:] == ["PASS"]
        else:
            ok = result.returncode != 0 and lines[-1:] == ["FAIL"] and \
                any(line.startswith(expected) for line in failed_items)
        failures += not ok
        shown = "; ".join(line.split("  ")[0] for line in failed_items[:3]) or "-"
        print(f"{name:24} exit {result.returncode}  {'as expected' if ok else 'UNEXPECTED'}  failed: {shown}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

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
SPARE_SLOT = 12.0
SPARE_MIX = (("tielo", "TIELOx1", 1, 0.162, ()), ("sdfh", "SDFHx1", 1, 1.350, ("D",)),
             ("ao22", "AO22x1", 1, 0.486, ("A1", "A2", "B1", "B2")), ("xor2", "XOR2x1", 1, 0.648, ("A", "B")),
             ("nand2", "NAND2x1", 2, 0.324, ("A", "B")), ("nor2", "NOR2x1", 2, 0.324, ("A", "B")),
             ("inv", "INVx1", 2, 0.162, ("A",)), ("buf", "BUFx2", 1, 0.270, ("A",)))
SPARE_WIDTH = sum(count * width for _, _, count, width, _ in SPARE_MIX)
LANES = 16
# an ECO on the spare group of the column store, as a gate list in the form of eco/eco2/spares.txt
ECO_GATES = (("spare", "spare_store_nand2_1", (("A", "scan_net_3_2"), ("B", "scan_net_3_2"), ("Y", "eco_request_n"))),
             ("spare", "spare_store_inv_0", (("A", "eco_request_n"), ("Y", "eco_flag"))),
             ("spare", "spare_store_sdfh_0", (("D", "eco_flag"),)),
             ("cut", "u_chain4.bit2", (("D", "eco_flag"),)))


def um(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self, spares=False):
        self.spares = spares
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
        self.spare_groups = {}
        self.spare_cells = []
        self.spare_chain = None
        self.extra_cells = []
        self.map_changes = []
        self.spare_map = True
        self.map_eco = None
        self.gates = None
        self.arguments = []
        self.build()

    def build(self):
        top = self.core[3]
        left = self.core[0] + 8.0
        right = self.core[2] - 8.0
        pitch = BANK[0] + (SPARE_SLOT if self.spares else CHANNEL + 2.0)
        # even banks from the west, mirrored so that their pins face east; odd banks towards the east edge,
        # pins facing west; every bank with a channel of its own on its pin edge
        for slot, index in enumerate((0, 2, 4, 6)):
            self.banks[index] = [left + slot * pitch, top - BANK[1], "FN"]
        for slot, index in enumerate((7, 5, 3, 1)):
            self.banks[index] = [right - BANK[0] - slot * pitch, top - BANK[1], "N"]

        for side, names in self.pin_plan().items():
            for name, position in names:
                self.pins[name] = {"side": side, "at": position, "layer": "M4" if side in ("west", "east") else "M5"}
        if self.spares:
            self.plan_spares()

    def plan_spares(self):
        # lane groups at the middle of their bands of the cell area, which fills the rows from the south edge
        band = (self.core[2] - self.core[0]) / LANES
        for lane in range(LANES):
            self.spare_groups[f"spare_lane{lane}_0"] = [self.core[0] + (lane + 0.5) * band, self.core[1] + 12.0]
        self.spare_groups["spare_store"] = [self.core[0] + 0.5 * band, self.core[1] + 24.0]
        x0, y0, x1, _ = self.bank_box(0)
        slot = (x1 + self.bank_box(2)[0]) / 2
        self.spare_groups["spare_slot0_2_0"] = [slot, y0 + 0.25 * BANK[1]]
        self.spare_groups["spare_slot0_2_1"] = [slot, y0 + 0.75 * BANK[1]]
        self.spare_groups["spare_slot6_centre"] = [self.bank_box(6)[2] + 5.0, y0 + 0.5 * BANK[1]]
        for row, y in enumerate((6.0, 19.0)):
            for column in range(11):
                x = self.core[0] + 13.0 * (row % 2) + 26.0 * column + 6.0
                if x + SPARE_WIDTH < self.core[2] - 1.0:
                    self.spare_groups[f"spare_{row}_{column}"] = [x, self.core[1] + y]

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
        for cell in self.spare_cells:
            if x1 > cell["x"] and x0 < cell["x"] + cell["width"] and y1 > cell["y"] and y0 < cell["y"] + ROW:
                return True
        return False

    def place_spares(self):
        # each group is one row of abutted cells on the site grid; a group that meets another moves east
        self.spare_cells = []
        for group, (x, y) in self.spare_groups.items():
            row = int(round((y - self.core[1]) / ROW))
            y = self.core[1] + row * ROW
            x = self.core[0] + round((x - SPARE_WIDTH / 2 - self.core[0]) / SITE) * SITE
            while any(cell["y"] == y and x < cell["x"] + cell["width"] + SITE and cell["x"] < x + SPARE_WIDTH + SITE
                      for cell in self.spare_cells):
                x += SITE * 10
            for stem, master, count, width, _ in SPARE_MIX:
                for index in range(count):
                    self.spare_cells.append({"name": f"{group}_{stem}_{index}", "master": f"{master}_ASAP7_75t_L",
                                             "group": group, "stem": stem, "x": x, "y": y, "width": width,
                                             "orient": "FS" if row % 2 else "N"})
                    x += width

    def place_cells(self, utilization):
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        bank_area = len(self.banks) * BANK[0] * BANK[1]
        flops = sum(self.chain_lengths)
        taps = 2 * self.rows
        self.place_spares()
        spare_area = sum(cell["width"] for cell in self.spare_cells) * ROW
        target = utilization / 100 * core_area - bank_area - flops * FLOP_WIDTH * ROW - taps * 0.108 * ROW - spare_area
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
        if self.spares:
            queue += [("u_scan.buffer", "BUFx2_ASAP7_75t_L", 0.270), ("u_scan.inverter_0", "INVx2_ASAP7_75t_L", 0.216),
                      ("u_scan.inverter_1", "INVx2_ASAP7_75t_L", 0.216), ("u_clock.buffer", "BUFx2_ASAP7_75t_L", 0.270),
                      ("u_clock.inverter_0", "INVx2_ASAP7_75t_L", 0.216),
                      ("u_clock.inverter_1", "INVx2_ASAP7_75t_L", 0.216), ("u_clock.gate", "ICGx1_ASAP7_75t_L", 0.972)]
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
        if self.spares:
            # the area cells become the lanes' cells, each lane a band of the core from west to east
            band = (self.core[2] - self.core[0]) / LANES
            for at, (name, master, x, y) in enumerate(placed):
                if name.startswith("u_area."):
                    lane = min(LANES - 1, int((x - self.core[0]) / band))
                    placed[at] = (f"u_crfd.g_lane\\[{lane}\\].{name}", master, x, y)
        self.cells = placed + self.extra_cells

    def stitch(self):
        nets = {}
        spare_flops = [cell["name"] for cell in self.spare_cells if cell["stem"] == "sdfh"]
        for chain in range(8):
            previous = ("PIN", f"scan_in[{chain}]")
            flops = [f"u_chain{chain}.bit{bit}" for bit in range(self.chain_lengths[chain])]
            if self.spare_chain is None:
                flops += spare_flops[chain::8]
            elif self.spare_chain == chain:
                flops += spare_flops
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
            if not self.spares:
                nets[f"scan_en_{chain}"] = [(flop, "SE") for flop in flops]
        self.nets = nets
        if self.spares:
            self.stitch_spares()

    def stitch_spares(self):
        # scan enable and clock through a buffer and two inverters, ties within each group, outputs open
        flops = [name for name, master, _, _ in self.cells if master == FLOP] + \
            [cell["name"] for cell in self.spare_cells if cell["stem"] == "sdfh"]
        for signal, pin in (("scan_en", "SE"), ("clk", "CLK")):
            unit = "u_scan" if signal == "scan_en" else "u_clock"
            self.nets[signal] = [("PIN", signal), (f"{unit}.buffer", "A")]
            self.nets[f"{signal}_buffered"] = [(f"{unit}.buffer", "Y"), (f"{unit}.inverter_0", "A")]
            self.nets[f"{signal}_inverted"] = [(f"{unit}.inverter_0", "Y"), (f"{unit}.inverter_1", "A")]
            self.nets[f"{signal}_tree"] = [(f"{unit}.inverter_1", "Y")] + [(flop, pin) for flop in flops]
        self.nets["clk_tree"].append(("u_clock.gate", "CLK"))
        for cell in self.spare_cells:
            inputs = dict((stem, pins) for stem, _, _, _, pins in SPARE_MIX)[cell["stem"]]
            tie = self.nets.setdefault(f"{cell['group']}_tie", [])
            if cell["stem"] == "tielo":
                tie.insert(0, (cell["name"], "L"))
            tie += [(cell["name"], pin) for pin in inputs]

    def map_rows(self):
        rows = [["instance", "master", "group", "x_um", "y_um", "orient", "status", "dont_touch"]]
        # the ECO lifts dont_touch from the gates that it takes
        used = {instance for kind, instance, _ in ECO_GATES if kind == "spare" and self.map_eco is not None}
        for cell in sorted(self.spare_cells, key=lambda cell: cell["name"]):
            rows.append([cell["name"], cell["master"], cell["group"], f"{cell['x']:.3f}", f"{cell['y']:.3f}",
                         {"N": "R0", "FS": "MX"}[cell["orient"]], "LOCKED",
                         "0" if cell["stem"] == "sdfh" or cell["name"] in used else "1"])
        if self.map_eco is not None:
            rows[0].append("eco")
            for row in rows[1:]:
                row.append(self.map_eco.get(row[0], ""))
        for change in self.map_changes:
            rows = change(rows)
        return rows

    def write_map(self, path):
        with open(path, "w") as stream:
            stream.write("".join(",".join(row) + "\n" for row in self.map_rows()))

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
        components += [(cell["name"], cell["master"], cell["x"], cell["y"], cell["orient"], "FIXED")
                       for cell in self.spare_cells]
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

    def write_gates(self, path):
        with open(path, "w") as stream:
            for kind, instance, pins in self.gates:
                stream.write(f"{kind} {instance} " + " ".join(f"{pin}={net}" for pin, net in pins) + "\n")

    def write_config(self, path):
        with open(path, "w") as stream:
            for name, value in self.config.items():
                stream.write(f"export {name} = {value}\n")


def good(spares=False):
    layout = Layout(spares)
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
    derivative_window = ["--utilization", "55", "57"]
    case("derivative_window", "core utilization").arguments = derivative_window
    layout = case("derivative_good", None)
    layout.arguments = derivative_window
    layout.place_cells(56.0)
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


def spare_variants():
    base = good(spares=True)
    cases = {"spare_good": (base, None)}

    def case(name, expected):
        layout = copy.deepcopy(base)
        cases[name] = (layout, expected)
        return layout

    def rebuilt(layout):
        layout.place_cells(46.0)
        layout.stitch()

    def move(layout, instance, pin, net):
        for members in layout.nets.values():
            if (instance, pin) in members:
                members.remove((instance, pin))
        layout.nets.setdefault(net, []).append((instance, pin))

    def edit_map(layout, change):
        layout.map_changes.append(change)

    # groups and mix
    layout = case("spare_lane_renamed", "spare groups")
    layout.spare_groups["spare_lane16_0"] = layout.spare_groups.pop("spare_lane7_0")
    rebuilt(layout)
    layout = case("spare_wrong_master", "spare group mix")
    next(cell for cell in layout.spare_cells if cell["name"] == "spare_lane3_0_nand2_1")["master"] = \
        "NAND2xp5_ASAP7_75t_L"
    edit_map(layout, lambda rows: [row[:1] + ["NAND2xp5_ASAP7_75t_L"] + row[2:] if row[0] == "spare_lane3_0_nand2_1"
                                   else row for row in rows])
    layout = case("spare_stray_cell", "spare group mix")
    stray = dict(next(cell for cell in layout.spare_cells if cell["name"] == "spare_store_inv_1"))
    stray.update(name="spare_eco_inv_0", group="spare_eco", x=stray["x"] + 40 * SITE)
    layout.spare_cells.append(stray)
    layout.nets["spare_eco_tie"] = [("spare_eco_inv_0", "A")]

    # reach and lanes
    layout = case("spare_reach_far", "spare reach")
    layout.extra_cells = [(f"u_area.far{index}", CELL, 150.0 + index * CELL_WIDTH, 120.0) for index in range(4)]
    rebuilt(layout)
    layout = case("spare_lane_far", "lane 5 cells")
    layout.spare_groups["spare_lane5_0"] = [150.0, 90.0]
    rebuilt(layout)

    # ties, outputs, scan enable and clock
    layout = case("spare_tie_crossed", "spare tie nets")
    move(layout, "spare_lane1_0_nand2_0", "B", "spare_lane0_0_tie")
    layout = case("spare_output_loaded", "spare gate outputs open")
    layout.nets["spare_store_inv_1_y"] = [("spare_store_inv_1", "Y"), ("u_chain0.bit3", "D")]
    layout = case("spare_enable_tied", "spare flops SE")
    move(layout, "spare_lane2_0_sdfh_0", "SE", "spare_lane2_0_tie")
    layout = case("spare_enable_inverted", "spare flops SE")
    move(layout, "spare_lane2_0_sdfh_0", "SE", "scan_en_inverted")
    layout = case("spare_clock_gated", "spare flop clocks")
    move(layout, "spare_store_sdfh_0", "CLK", "clk_gated")
    layout.nets["clk_gated"].insert(0, ("u_clock.gate", "GCLK"))

    # the spare map
    edit_map(case("spare_dont_touch", "spare gates dont_touch"),
             lambda rows: [row[:7] + ["0"] if row[0] == "spare_lane4_0_xor2_0" else row for row in rows])
    edit_map(case("spare_status_placed", "spare placement status"),
             lambda rows: [row[:6] + ["PLACED"] + row[7:] if row[0] == "spare_store_buf_0" else row for row in rows])
    edit_map(case("spare_place_moved", "spare places"),
             lambda rows: [row[:3] + [f"{float(row[3]) + SITE:.3f}"] + row[4:] if row[0] == "spare_0_1_ao22_0" else row
                           for row in rows])
    case("spare_map_absent", "spare map").spare_map = False
    edit_map(case("spare_map_extra", "spare map"),
             lambda rows: rows + [["spare_9_9_inv_0", "INVx1_ASAP7_75t_L", "spare_9_9", "100.000", "100.000", "R0",
                                   "LOCKED", "1"]])
    edit_map(case("spare_map_short", "spare map"), lambda rows: [row for row in rows if row[0] != "spare_lane0_0_buf_0"])
    edit_map(case("spare_map_bad_line", "spare map"),
             lambda rows: [row[:5] + row[6:] if row[0] == "spare_1_2_inv_0" else row for row in rows])

    # spare flops on the chains
    layout = case("spare_flop_off_chain", "spare flops on the scan chains")
    flop = "spare_lane6_0_sdfh_0"
    into = next(net for net, members in layout.nets.items() if (flop, "SI") in members)
    out = next(net for net, members in layout.nets.items() if (flop, "QN") in members)
    layout.nets[into] = [member for member in layout.nets[into] + layout.nets.pop(out)
                         if member not in ((flop, "SI"), (flop, "QN"))]
    layout = case("spare_chains_unbalanced", "scan chain length spread")
    layout.spare_chain = 0
    layout.stitch()

    # an ECO on the spares, with its gate list and the used spares marked in the map
    def used_spares(name, expected, gates=ECO_GATES, applied=ECO_GATES):
        layout = case(name, expected)
        move(layout, "u_chain4.bit2", "D", "scan_net_4_2")
        for _, instance, pins in applied:
            for pin, net in pins:
                move(layout, instance, pin, net)
        layout.gates = gates
        layout.map_eco = {instance: "eco2" for kind, instance, _ in ECO_GATES if kind == "spare"}
        return layout

    used_spares("spare_used_good", None)
    layout = used_spares("spare_used_wrong_net", "used spare pins on the listed nets")
    move(layout, "spare_store_nand2_1", "B", "scan_net_3_3")
    del used_spares("spare_used_unmarked", "used spares, map to gate list").map_eco["spare_store_inv_0"]
    used_spares("spare_used_unnamed", "used spares, map to gate list").map_eco["spare_store_xor2_0"] = "eco2"
    used_spares("spare_cut_old_net", "cut pins on the listed nets", applied=ECO_GATES[:3])
    edit_map(used_spares("spare_map_eco_header", "spare map"), lambda rows: [rows[0][:8] + ["eco_name"]] + rows[1:])
    used_spares("spare_used_no_gates", "used spares, map to gate list").gates = None
    used_spares("spare_gates_bad_line", "gate list",
                gates=ECO_GATES + (("spare", "spare_store_buf_0", (("A", ""),)),))

    # the final layout's run, which shows the utilization without judging it
    layout = case("final_utilization", None)
    layout.arguments = ["--final"]
    layout.place_cells(38.0)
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
    cases.update(spare_variants())
    failures = 0
    for name, (layout, expected) in cases.items():
        def_path = os.path.join(args.out, f"{name}.def")
        config_path = os.path.join(args.out, f"{name}.mk")
        layout.write(def_path)
        layout.write_config(config_path)
        options = list(layout.arguments)
        if layout.spares:
            map_path = os.path.join(args.out, f"{name}.csv")
            if os.path.exists(map_path):
                os.remove(map_path)
            if layout.spare_map:
                layout.write_map(map_path)
            options += ["--spares", map_path]
        if layout.gates is not None:
            gates_path = os.path.join(args.out, f"{name}_gates.txt")
            layout.write_gates(gates_path)
            options += ["--gates", gates_path]
        command = [sys.executable, args.check, "--def", def_path, "--config", config_path, "--lef", *args.lef,
                   *options]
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

#!/usr/bin/env python3
"""Floorplan and scan targets of the block on a placed DEF and the flow's settings."""

import argparse
import csv
import os
import re
import sys

from lefdef import Def, ReadError, placed_rect, read_lefs, split_bus
from netlist import PORT, ChainTracer, Netlist, is_inverter

EDGE_TOLERANCE = 0.01

# spare groups of revision B
SPARE_MIX = (("tielo", "TIELOx1", 1), ("sdfh", "SDFHx1", 1), ("ao22", "AO22x1", 1), ("xor2", "XOR2x1", 1),
             ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2), ("inv", "INVx1", 2), ("buf", "BUFx2", 1))
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^(spare_.+)_(" + "|".join(stem for stem, _, _ in SPARE_MIX) + r")_(\d+)$")
LANE_GROUP = re.compile(r"^spare_lane(\d+)_[01]$")
SPARE_KINDS = (("lane", LANE_GROUP), ("store", re.compile(r"^spare_store$")),
               ("slot", re.compile(r"^spare_slot\d+_(?:\d+_[01]|centre)$")), ("grid", re.compile(r"^spare_\d+_\d+$")))
SPARE_MAP_COLUMNS = ["instance", "master", "group", "x_um", "y_um", "orient", "status", "dont_touch"]
SPARE_MAP_ECO = "eco"
DATABASE_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS",
                    "MXR90": "FW"}
LANE_CELL = re.compile(r"^u_crfd\.g_lane\[(\d+)\]\.")
REACH_TILE = 10.0
PLACE_TOLERANCE = 0.0005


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


# spare cells

def spare_kind(group):
    for kind, pattern in SPARE_KINDS:
        if pattern.match(group):
            return kind
    return None


def read_spare_map(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] not in (SPARE_MAP_COLUMNS, SPARE_MAP_COLUMNS + [SPARE_MAP_ECO]):
        raise ReadError(f"{path}: the header is not {','.join(SPARE_MAP_COLUMNS)}, with or without "
                        f",{SPARE_MAP_ECO}")
    width = len(rows[0])
    entries = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != width or row[7] not in ("0", "1"):
            raise ReadError(f"{path} line {number}: cannot read '{','.join(row)[:60]}'")
        name, master, group, x, y, orient, status, dont_touch = row[:8]
        eco = row[8] if width > 8 else ""
        if name in entries:
            raise ReadError(f"{path} line {number}: {name} a second time")
        try:
            place = (float(x), float(y))
        except ValueError:
            raise ReadError(f"{path} line {number}: place {x}, {y} is not a number") from None
        entries[name] = {"master": master, "group": group, "place": place,
                         "orient": DATABASE_ORIENTS.get(orient, orient), "status": status,
                         "dont_touch": dont_touch == "1", "eco": eco}
    if not entries:
        raise ReadError(f"{path}: no spare cells")
    return entries


def read_gate_list(path):
    """Spare and cut lines of an ECO's gate list, each as {instance: {pin: net}}."""
    lines = {"spare": {}, "cut": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            kind, assignments = words[0], words[2:]
            pins = dict(assignment.split("=", 1) for assignment in assignments if "=" in assignment)
            if kind not in lines or len(words) < 3 or len(pins) != len(assignments) \
                    or not all(pin and net for pin, net in pins.items()):
                raise ReadError(f"{path} line {number}: cannot read '{line.strip()[:60]}'")
            instance = words[1]
            if kind == "spare" and instance in lines["spare"]:
                raise ReadError(f"{path} line {number}: spare {instance} a second time")
            taken = lines[kind].setdefault(instance, {})
            if set(taken) & set(pins):
                raise ReadError(f"{path} line {number}: {instance} {shown(sorted(set(taken) & set(pins)))} "
                                "a second time")
            taken.update(pins)
    if not lines["spare"]:
        raise ReadError(f"{path}: no spare line")
    return lines


def cell_centre(component, macro):
    return centre(placed_rect(component.orient, macro.width, macro.height, (component.x, component.y),
                              (0, 0, macro.width, macro.height)))


def is_placed(component):
    return component.status in ("PLACED", "FIXED", "COVER")


def is_logic_cell(name, component, macro):
    if macro is None or not macro.is_core() or macro.is_filler() or macro.is_tap():
        return False
    if name.startswith(("spare_", "PHY_")) or component.master.startswith(("TAPCELL", "DECAP", "FILLER")):
        return False
    return is_placed(component)


def nearest_spares(cells, spares, limit):
    """Worst distance to the nearest spare of each master, with its cell, and the cells farther than limit."""
    tiles = {}
    for name, (x, y) in cells.items():
        tiles.setdefault((int(x // REACH_TILE), int(y // REACH_TILE)), []).append((name, x, y))
    worst = {master: (0.0, None) for master in spares}
    over = set()
    for (column, row), members in tiles.items():
        x0, y0 = column * REACH_TILE, row * REACH_TILE
        x1, y1 = x0 + REACH_TILE, y0 + REACH_TILE
        for master, points in spares.items():
            # no cell of the tile is farther from its nearest spare than the tile's farthest corner is from the best
            # spare, so the spares that cannot come that close to the tile are left out for its cells
            bound = min(max(px - x0, x1 - px) + max(py - y0, y1 - py) for px, py in points)
            near = [(px, py) for px, py in points
                    if max(x0 - px, px - x1, 0) + max(y0 - py, py - y1, 0) <= bound]
            top = worst[master][0]
            for name, x, y in members:
                distance = min(abs(x - px) + abs(y - py) for px, py in near)
                if distance > limit:
                    over.add(name)
                if distance > top:
                    top = distance
                    worst[master] = (distance, name)
    return worst, over


def drivers_of(netlist, lef, net):
    found = []
    for instance, pin in netlist.nets.get(net, []):
        if instance == PORT:
            if netlist.ports.get(pin) == "INPUT":
                found.append((instance, pin))
            continue
        macro = lef.macros.get(netlist.instances.get(instance))
        if macro is not None and pin in macro.pins and macro.pins[pin].direction == "OUTPUT":
            found.append((instance, pin))
    return found


def single_path(lef, master):
    """Input and output pin of a buffer or inverter, else None."""
    macro = lef.macros.get(master)
    if macro is None or not master.startswith(("BUF", "HB", "INV", "CKINV")):
        return None
    inputs = macro.signal_pins("INPUT")
    outputs = macro.signal_pins("OUTPUT")
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0].name, outputs[0].name
    return None


def driven_nets(netlist, lef, pin_net, port):
    """Nets that a port drives through buffers and inverters, each with the parities it arrives at."""
    start = pin_net.get((PORT, port))
    reached = {}
    stack = [(start, 0)] if start is not None else []
    while stack:
        net, parity = stack.pop()
        if parity in reached.setdefault(net, set()):
            continue
        reached[net].add(parity)
        for instance, pin in netlist.nets.get(net, []):
            if instance == PORT:
                continue
            master = netlist.instances.get(instance, "")
            path = single_path(lef, master)
            if path is None or pin != path[0]:
                continue
            following = pin_net.get((instance, path[1]))
            if following is not None:
                stack.append((following, parity ^ is_inverter(master)))
    return reached


def clock_source(netlist, lef, pin_net, net, port, known):
    """None when net is driven from port through buffers and inverters alone, else why it is not."""
    seen = []
    while net not in known:
        if net in seen:
            return f"loop at {net}"
        seen.append(net)
        drivers = drivers_of(netlist, lef, net)
        if len(drivers) != 1:
            verdict = f"{net} has {len(drivers)} drivers"
            break
        instance, pin = drivers[0]
        if instance == PORT:
            verdict = None if pin == port else f"driven by port {pin}"
            break
        master = netlist.instances[instance]
        path = single_path(lef, master)
        if master.startswith("ICG"):
            verdict = f"gated by {instance}"
            break
        if path is None:
            verdict = f"driven by {instance} ({master})"
            break
        net = pin_net.get((instance, path[0]))
        if net is None:
            verdict = f"{instance} has an open input"
            break
    else:
        verdict = known[net]
    for step in seen:
        known[step] = verdict
    return verdict


def shown(items, count=3):
    items = list(items)
    return ", ".join(items[:count]) + (", ..." if len(items) > count else "")


def spare_groups(report, spares, lanes):
    """Groups by name, each a table of (stem, index) to (instance, component)."""
    wanted = {(stem, index): master + SPARE_FLAVOUR for stem, master, count in SPARE_MIX for index in range(count)}
    print("spare mix: " + ", ".join(f"{count} {master}" for _, master, count in SPARE_MIX) + f" ({SPARE_FLAVOUR[1:]})")
    groups = {}
    stray = []
    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match or spare_kind(match.group(1)) is None:
            stray.append(name)
            continue
        groups.setdefault(match.group(1), {})[(match.group(2), int(match.group(3)))] = (name, component)

    kinds = {kind: [group for group in groups if spare_kind(group) == kind] for kind, _ in SPARE_KINDS}
    numbers = {int(LANE_GROUP.match(group).group(1)) for group in kinds["lane"]}
    problems = []
    absent = sorted(set(range(lanes)) - numbers)
    beyond = sorted(numbers - set(range(lanes)))
    if absent:
        problems.append(f"no lane {shown(map(str, absent))}")
    if beyond:
        problems.append(f"lane {shown(map(str, beyond))} beyond {lanes}")
    problems += [f"no {kind} group" for kind in ("store", "slot", "grid") if not kinds[kind]]
    report.add("spare groups (lane, store, slot, grid)",
               f"{len(groups)}: {', '.join(str(len(kinds[kind])) for kind, _ in SPARE_KINDS)}; {len(spares)} cells"
               + (f"; {'; '.join(problems)}" if problems else ""),
               f"{lanes} lanes, 1 store, slot and grid groups", not problems)

    mixed = [group for group, cells in sorted(groups.items())
             if {key: component.master for key, (_, component) in cells.items()} != wanted]
    report.add("spare group mix", f"{len(groups) - len(mixed)} of {len(groups)} groups"
               + (f", wrong: {shown(mixed)}" if mixed else "")
               + (f", outside a group: {shown(stray)}" if stray else ""),
               "the mix in every group, no other spares", bool(groups) and not mixed and not stray)
    return groups


def spare_reach(report, design, lef, spares, limit):
    by_master = {master + SPARE_FLAVOUR: [] for _, master, _ in SPARE_MIX}
    for component in spares.values():
        macro = lef.macros.get(component.master)
        if component.master in by_master and macro is not None and is_placed(component):
            by_master[component.master].append(cell_centre(component, macro))
    cells = {}
    for name, component in design.components.items():
        macro = lef.macros.get(component.master)
        if is_logic_cell(name, component, macro):
            cells[name] = cell_centre(component, macro)
    absent = [master for master, points in by_master.items() if not points]
    if absent or not cells:
        report.add("spare reach, worst logic cell (um)", f"no placed {shown(absent)}" if absent else "no logic cells",
                   f"at most {limit:g} to every master", False)
        return
    worst, over = nearest_spares(cells, by_master, limit)
    print("spare reach by master, worst um: " + ", ".join(f"{master.split('_')[0]} {distance:.2f}"
                                                          for master, (distance, _) in worst.items()))
    master, (distance, cell) = max(worst.items(), key=lambda item: item[1][0])
    report.add("spare reach, worst logic cell (um)",
               f"{distance:.2f} ({cell} to {master.split('_')[0]}), {len(over)} of {len(cells)} cells over {limit:g}",
               f"at most {limit:g} to every master", not over)


def lane_shares(report, design, lef, groups, lanes, limit, lowest_share):
    centres = {}
    for group, members in groups.items():
        points = [cell_centre(component, lef.macros[component.master]) for _, component in members.values()
                  if component.master in lef.macros]
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    lane_cells = {}
    for name, component in design.components.items():
        match = LANE_CELL.match(name)
        macro = lef.macros.get(component.master)
        if match and macro is not None and is_placed(component):
            lane_cells.setdefault(int(match.group(1)), []).append(cell_centre(component, macro))

    shares = {}
    for lane in range(lanes):
        own = sorted(group for group in centres if (match := LANE_GROUP.match(group)) and int(match.group(1)) == lane)
        label = f"spare_lane{lane}_*"
        points = lane_cells.get(lane, [])
        if not own or not points:
            report.add(f"lane {lane} cells near {label} %", "no group" if points else "no lane cells",
                       f"at least {lowest_share:g}", False)
            shares[lane] = 0.0
            continue
        near = sum(1 for x, y in points
                   if min(abs(x - centres[group][0]) + abs(y - centres[group][1]) for group in own) <= limit)
        shares[lane] = 100 * near / len(points)
        report.add(f"lane {lane} cells near {label} %", f"{shares[lane]:.1f} ({near} of {len(points)} within "
                   f"{limit:g} um of {len(own)} group{'s' if len(own) > 1 else ''})", f"at least {lowest_share:g}",
                   shares[lane] >= lowest_share)
    if shares:
        lowest = min(shares, key=shares.get)
        report.add("lane cells near their own group, lowest %", f"{shares[lowest]:.1f} (lane {lowest})",
                   f"at least {lowest_share:g}", shares[lowest] >= lowest_share)


def spare_connections(report, lef, netlist, pin_net, groups, used):
    group_of = {name: group for group, members in groups.items() for name, _ in members.values()}
    enable_nets = driven_nets(netlist, lef, pin_net, "scan_en")
    known = {}
    tie_faults, output_faults, enable_faults, clock_faults = [], [], [], []
    outputs = flops = 0
    for group, members in sorted(groups.items()):
        tie = f"{group}_tie"
        tielo = members.get(("tielo", 0), (None, None))[0]
        if tie not in netlist.nets:
            tie_faults.append(f"{group} has no {tie}")
        else:
            drivers = drivers_of(netlist, lef, tie)
            if drivers != [(tielo, "L")]:
                tie_faults.append(f"{tie} driven by {shown([' '.join(driver) for driver in drivers]) or 'nothing'}")
            outside = [" ".join(member) for member in netlist.nets[tie] if group_of.get(member[0]) != group]
            if outside:
                tie_faults.append(f"{tie} reaches {shown(outside, 2)}")

        for (stem, _), (name, component) in sorted(members.items()):
            macro = lef.macros.get(component.master)
            if macro is None:
                continue
            for pin in macro.pins.values():
                if pin.use in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin.name))
                if pin.name in used.get(name, {}) and pin.name not in ("SE", "CLK"):
                    continue
                if stem == "sdfh" and pin.name == "SE":
                    flops += 1
                    if 0 not in enable_nets.get(net, ()):
                        enable_faults.append(f"{name} SE on {net}" + (", inverted" if net in enable_nets else ""))
                elif stem == "sdfh" and pin.name == "CLK":
                    verdict = "open" if net is None else clock_source(netlist, lef, pin_net, net, "clk", known)
                    if verdict:
                        clock_faults.append(f"{name} CLK {verdict}")
                elif stem == "sdfh" and pin.name != "D":
                    continue
                elif pin.direction == "OUTPUT" and stem != "tielo":
                    outputs += 1
                    loads = [" ".join(member) for member in netlist.nets.get(net, []) if member != (name, pin.name)]
                    if loads:
                        output_faults.append(f"{name} {pin.name} drives {shown(loads, 2)}")
                elif net != tie:
                    tie_faults.append(f"{name} {pin.name} on {net}")

    report.add("spare tie nets", f"{len(groups)} groups"
               + (f", {len(tie_faults)} faults: {shown(tie_faults, 2)}" if tie_faults else ""),
               "every input on its own tie, driven by its TIELO alone", bool(groups) and not tie_faults)
    report.add("spare gate outputs open", f"{outputs - len(output_faults)} of {outputs}"
               + (f", loaded: {shown(output_faults, 2)}" if output_faults else ""), "no load", not output_faults)
    report.add("spare flops SE on scan_en", f"{flops - len(enable_faults)} of {flops}"
               + (f", off: {shown(enable_faults, 2)}" if enable_faults else ""),
               "scan_en through buffers, even inversions", flops > 0 and not enable_faults)
    report.add("spare flop clocks ungated", f"{flops - len(clock_faults)} of {flops}"
               + (f", off: {shown(clock_faults, 2)}" if clock_faults else ""),
               "clk through buffers and inverters", flops > 0 and not clock_faults)


def spare_map_items(report, entries, spares, groups, used):
    group_of = {name: group for group, members in groups.items() for name, _ in members.values()}
    absent = sorted(set(spares) - set(entries))
    extra = sorted(set(entries) - set(spares))
    differ = sorted(name for name in set(spares) & set(entries)
                    if entries[name]["master"] != spares[name].master
                    or (name in group_of and entries[name]["group"] != group_of[name]))
    problems = ([f"{len(absent)} missing ({shown(absent, 2)})"] if absent else []) \
        + ([f"{len(extra)} not in the DEF ({shown(extra, 2)})"] if extra else []) \
        + ([f"other master or group: {shown(differ, 2)}"] if differ else [])
    report.add("spare map", f"{len(entries)} cells" + (f"; {'; '.join(problems)}" if problems else ""),
               "every spare of the DEF", not problems)

    listed = [name for name in sorted(spares) if name in entries]
    flops = [name for name in listed if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == "sdfh"]
    gates = [name for name in listed if name not in flops and name not in used]
    taken = [name for name in listed if name not in flops and name in used]
    loose = [name for name in gates if not entries[name]["dont_touch"]]
    report.add("spare gates dont_touch (map)", f"{len(gates) - len(loose)} of {len(gates)}"
               + (f", not: {shown(loose, 2)}" if loose else "")
               + f"; flops {sum(entries[name]['dont_touch'] for name in flops)} of {len(flops)}"
               + (f"; used gates {sum(entries[name]['dont_touch'] for name in taken)} of {len(taken)}"
                  if taken else ""),
               "every unused gate, flops and used gates either" if taken else "every gate, flops either",
               bool(gates) and not loose)

    statuses = {}
    for name in listed:
        statuses[entries[name]["status"]] = statuses.get(entries[name]["status"], 0) + 1
    report.add("spare placement status (map)", ", ".join(f"{status} {count}" for status, count in
                                                         sorted(statuses.items())),
               "FIRM or LOCKED", bool(listed) and set(statuses) <= {"FIRM", "LOCKED"})

    moved = []
    for name in listed:
        component = spares[name]
        x, y = entries[name]["place"]
        if not is_placed(component) or abs(component.x - x) > PLACE_TOLERANCE \
                or abs(component.y - y) > PLACE_TOLERANCE or component.orient != entries[name]["orient"]:
            moved.append(f"{name} at ({component.x:.3f}, {component.y:.3f}) {component.orient}, "
                         f"map ({x:.3f}, {y:.3f}) {entries[name]['orient']}")
    report.add("spare places, DEF to map", f"{len(listed) - len(moved)} of {len(listed)}"
               + (f", off: {shown(moved, 1)}" if moved else ""), "same place and orientation",
               bool(listed) and not moved)


def spare_chain_items(report, groups, chains):
    spare_flops = sorted(name for members in groups.values() for (stem, _), (name, _) in members.items()
                         if stem == "sdfh")
    if chains is None:
        report.add("spare flops on the scan chains", "chains not traced", "all", False)
        return
    chain_of = {flop: chain["index"] for chain in chains for flop in chain["flops"]}
    off = [name for name in spare_flops if name not in chain_of]
    counts = [sum(1 for name in spare_flops if chain_of.get(name) == chain["index"]) for chain in chains]
    report.add("spare flops on the scan chains", f"{len(spare_flops) - len(off)} of {len(spare_flops)} "
               f"(by chain {' '.join(map(str, counts))})" + (f", off: {shown(off, 2)}" if off else ""),
               "all", bool(spare_flops) and not off)


def used_spare_items(report, lef, design, pin_net, entries, spares, gates):
    """The used spares of the map against the gate list, and the list's pins on their nets."""
    marked = {name: entry["eco"] for name, entry in (entries or {}).items() if entry["eco"]}
    ecos = " ".join(sorted(set(marked.values())))
    if gates is None:
        if marked:
            report.add("used spares, map to gate list", f"{len(marked)} marked ({ecos}), no gate list (--gates)",
                       "a gate list for every marked spare", False)
        return
    if entries is None:
        report.add("used spares, map to gate list", "no spare map", "marked spares on the list's spare lines", False)
    else:
        listed = set(gates["spare"])
        problems = [f"{text}: {shown(sorted(names), 2)}" for text, names in (
            ("not a spare of the DEF", listed - set(spares)),
            ("not marked", (listed & set(spares)) - set(marked)),
            ("on no spare line", set(marked) - listed)) if names]
        report.add("used spares, map to gate list", f"{len(marked)} marked ({ecos or 'none'}), "
                   f"{len(listed)} spare lines" + (f"; {'; '.join(problems)}" if problems else ""),
                   "marked spares on the list's spare lines", not problems)

    for kind, item in (("spare", "used spare pins on the listed nets"), ("cut", "cut pins on the listed nets")):
        faults = []
        count = 0
        for instance, pins in sorted(gates[kind].items()):
            component = design.components.get(instance)
            if component is None or (kind == "spare" and instance not in spares):
                faults.append(f"{instance} is no {'spare' if kind == 'spare' else 'cell'} of the DEF")
                continue
            macro = lef.macros.get(component.master)
            for pin, net in sorted(pins.items()):
                count += 1
                found = pin_net.get((instance, pin))
                if macro is not None and pin not in macro.pins:
                    faults.append(f"{instance} has no pin {pin}")
                elif found != net:
                    faults.append(f"{instance} {pin} on {found or 'no net'}, list {net}")
        report.add(item, f"{count - len(faults)} of {count} pins of {len(gates[kind])} cells"
                   + (f", off: {shown(faults, 2)}" if faults else ""), "the list's net on every pin",
                   (count > 0 and not faults) if kind == "spare" else not faults)


def spare_items(report, design, lef, args, netlist, chains):
    spares = {name: component for name, component in design.components.items() if name.startswith("spare_")}
    groups = spare_groups(report, spares, args.spare_lanes)
    spare_reach(report, design, lef, spares, args.spare_reach)
    gates = None
    if args.gates:
        try:
            gates = read_gate_list(args.gates)
        except (OSError, ReadError) as error:
            report.add("gate list", f"cannot read: {error}", "spare and cut lines", False)
            gates = {"spare": {}, "cut": {}}
    used = {name: pins for name, pins in (gates or {}).get("spare", {}).items() if name in spares}
    if gates is not None:
        masters = {}
        for name in used:
            master = spares[name].master.removesuffix(SPARE_FLAVOUR)
            masters[master] = masters.get(master, 0) + 1
        report.add("spares taken by the gate list", f"{len(used)} of {len(spares)}"
                   + (": " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
                      if masters else ""), "", None)
    lane_shares(report, design, lef, groups, args.spare_lanes, args.spare_reach, args.lane_share)
    pin_net = netlist.pin_nets()
    spare_connections(report, lef, netlist, pin_net, groups, used)
    try:
        entries = read_spare_map(args.spares)
    except (OSError, ReadError) as error:
        report.add("spare map", f"cannot read: {error}", "every spare of the DEF", False)
        entries = None
    if entries is not None:
        spare_map_items(report, entries, spares, groups, used)
    used_spare_items(report, lef, design, pin_net, entries, spares, gates)
    spare_chain_items(report, groups, chains)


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
    parser.add_argument("--final", action="store_true",
                        help="a final layout: the core utilization is shown but not judged")
    parser.add_argument("--spares", metavar="MAP", help="spare map of the database (flow/spare_map.tcl), which adds "
                        "the spare items")
    parser.add_argument("--gates", metavar="LIST", help="gate list of an ECO on the spares, whose spare lines "
                        "give the used spares of the map and the nets of their pins")
    parser.add_argument("--spare-lanes", type=int, default=16, help="lanes, each with a spare group of its own")
    parser.add_argument("--spare-reach", type=float, default=30.0,
                        help="Manhattan distance from a cell to a spare, centre to centre, um")
    parser.add_argument("--lane-share", type=float, default=50.0,
                        help="lowest share of a lane's cells near its own group, %%")
    args = parser.parse_args()

    if args.floorplan:
        args.chains = 0
    if args.spares and args.chains == 0:
        parser.error("--spares needs a placed DEF with its scan chains")
    if args.gates and not args.spares:
        parser.error("--gates needs --spares")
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
               f"core {core_area:.0f} um2)", "placement only" if args.final else
               f"{args.utilization[0]:g} to {args.utilization[1]:g}",
               None if args.final else args.utilization[0] <= utilization <= args.utilization[1])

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
    netlist = chains = None
    if args.chains > 0:
        try:
            netlist = Netlist.from_def(design)
            tracer = ChainTracer(netlist, lef)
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
            chains = None
    else:
        report.add("scan chains", "not stitched yet (--floorplan or --chains 0)", "", None)

    if args.spares:
        spare_items(report, design, lef, args, netlist, chains)

    report.show()
    print("FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

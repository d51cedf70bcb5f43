#!/usr/bin/env python3
"""Compares the port arcs of the block's Liberty models with the extracted block, corner by corner and mode by
mode, over the range of input slews and output loads that the chip presents and the ends of the models' tables."""

import argparse
import bisect
import fnmatch
import gzip
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

# set_driving_cell without an input transition drives the cell with a step, and the chip's SDC gives none
DRIVER_INPUT_SLEW = 0.0

CONDITIONS = ["nominal", "chip_min", "chip_max", "table_min", "table_max"]


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def parse_liberty(path):
    """A brace-level reader of Liberty: groups, simple and complex attributes."""
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    # the kit's libraries end some simple attributes at the line without a semicolon
    text = re.sub(r"^(\s*[A-Za-z_][\w.]*\s*:\s*[^;{}\n]*[^;{}\s])\s*$", r"\1;", text, flags=re.M)
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            elif after == ";":
                stack[-1].attributes.setdefault(name, args)
                position = close + 2
            else:
                raise ValueError(f"{path}: cannot read '{name}(' near token {position}")
        elif name == ";":
            position += 1
        else:
            raise ValueError(f"{path}: cannot read '{name}' near token {position}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(items):
    return [float(value) for item in items for value in item.split(",") if value.strip()]


class Table:
    """An NLDM table with its template's variables; lookups extrapolate past the ends as sta does."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables, self.indices = [], []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if index is None:
                raise ValueError(f"table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(index))
        self.values = numbers(group.attributes.get("values", []))
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size:
            raise ValueError(f"table {group.kind} has {len(self.values)} values for {size} points")

    def ends(self, variable):
        if variable not in self.variables:
            return None
        index = self.indices[self.variables.index(variable)]
        return index[0], index[-1]

    def at(self, point):
        weights = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise ValueError(f"no value for {variable}")
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            low = max(0, min(len(index) - 2, bisect.bisect_right(index, point[variable]) - 1))
            fraction = (point[variable] - index[low]) / (index[low + 1] - index[low])
            weights.append([(low, 1.0 - fraction), (low + 1, fraction)])
        total = 0.0

        def walk(depth, offset, weight):
            nonlocal total
            if depth == len(weights):
                total += weight * self.values[offset]
                return
            stride = 1
            for index in self.indices[depth + 1:]:
                stride *= len(index)
            for position, share in weights[depth]:
                walk(depth + 1, offset + position * stride, weight * share)

        walk(0, 0, 1.0)
        return total


class Model:
    """The single cell of a block model: pins with direction, capacitance, arcs and tables."""

    def __init__(self, path):
        library = parse_liberty(path)
        libraries = library.find("library")
        cells = [cell for lib in libraries for cell in lib.find("cell")]
        if len(cells) != 1:
            raise ValueError(f"expected one cell, found {len(cells)}")
        cell = cells[0]
        self.name = cell.args[0]
        templates = {group.args[0]: group for lib in libraries for group in lib.find("lu_table_template")}
        widths = {}
        for lib in libraries:
            for kind in lib.find("type"):
                widths[kind.args[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
        self.ports, self.buses, self.capacitance, self.tables = {}, {}, {}, {}
        groups = [(pin, None) for pin in cell.find("pin")]
        for bus in cell.find("bus"):
            self.buses[bus.args[0]] = (bus.attributes["direction"], widths[bus.attributes["bus_type"]])
            groups += [(pin, bus) for pin in bus.find("pin")]
        for pin, bus in groups:
            name = pin.args[0]
            direction = pin.attributes.get("direction") or bus.attributes["direction"]
            arcs, tables = [], []
            for timing in pin.find("timing"):
                related = timing.attributes.get("related_pin", "")
                kind = timing.attributes.get("timing_type", "combinational")
                arcs.append((related, kind))
                tables += [(kind, table.kind, Table(table, templates)) for table in timing.groups
                           if "values" in table.attributes]
            self.ports[name] = (direction, arcs)
            self.capacitance[name] = float(pin.attributes.get("capacitance", 0.0))
            self.tables[name] = tables


def model_ports(library_path):
    model = Model(library_path)
    return model.name, model.ports, model.buses


def write_wrapper(path, cell, ports, buses):
    names = []
    lines = []
    for name, (direction, (first, last)) in sorted(buses.items()):
        lines.append(f"  {direction} [{first}:{last}] {name};")
        names.append(name)
    for name, (direction, _) in sorted(ports.items()):
        base = name.split("[")[0]
        if base in buses:
            continue
        lines.append(f"  {direction} {name};")
        names.append(name)
    with open(path, "w") as stream:
        stream.write(f"module {cell}_model ({', '.join(names)});\n")
        stream.write("\n".join(lines) + "\n")
        stream.write(f"  {cell} model ({', '.join(f'.{name}({name})' for name in names)});\n")
        stream.write("endmodule\n")


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def bit_of(name):
    found = re.match(r"^(.*?)(\[\d+\])?$", name)
    return found.group(1), found.group(2) or ""


# drivers and loads of the chip

LIBRARY_CACHE = {}


def driver_transitions(cell, libs):
    """Rise and fall transition tables of the driver cell's output, from whichever library holds it."""
    pattern = re.compile(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)')
    for path in libs:
        if path not in LIBRARY_CACHE:
            LIBRARY_CACHE[path] = read_text(path)
        if not pattern.search(LIBRARY_CACHE[path]):
            continue
        library = parse_liberty(path)
        libraries = library.find("library")
        templates = {group.args[0]: group for lib in libraries for group in lib.find("lu_table_template")}
        for lib in libraries:
            for found in lib.find("cell"):
                if found.args[0] != cell:
                    continue
                tables = {"rise_transition": [], "fall_transition": []}
                for pin in found.find("pin"):
                    if pin.attributes.get("direction") != "output":
                        continue
                    for timing in pin.find("timing"):
                        for table in timing.groups:
                            if table.kind in tables:
                                tables[table.kind].append(Table(table, templates))
                if not tables["rise_transition"] or not tables["fall_transition"]:
                    raise ValueError(f"{cell} in {path} has no output transition table")
                return tables
    raise ValueError(f"no library of the corner holds the driver {cell}")


def slew_into(tables, load, input_slew):
    point = {"input_net_transition": input_slew, "total_output_net_capacitance": load}
    rise = max(table.at(point) for table in tables["rise_transition"])
    fall = max(table.at(point) for table in tables["fall_transition"])
    return min(rise, fall), max(rise, fall)


def output_slew(model, port, load, clock_slew):
    """The largest transition that the model gives at one of its outputs."""
    point = {"total_output_net_capacitance": model.capacitance[port] + load, "input_net_transition": clock_slew}
    slews = [table.at(point) for _, kind, table in model.tables[port] if kind.endswith("_transition")]
    if not slews:
        raise ValueError(f"{port} has no transition table")
    return max(slews)


def chip_ranges(model, libs, args):
    """Smallest and largest slew at every input and load at every output that the chip presents."""
    inputs = sorted(name for name, (direction, _) in model.ports.items() if direction == "input")
    outputs = sorted(name for name, (direction, _) in model.ports.items() if direction == "output")
    partner = {}
    for source, sink in args.link:
        for name in outputs:
            base, bit = bit_of(name)
            if base == source:
                if sink + bit not in model.ports:
                    raise ValueError(f"{name} has no partner {sink + bit}")
                partner[name] = sink + bit
                partner[sink + bit] = name

    loads, sources = {}, {}
    for name in outputs:
        sdc = [float(value) for value, *patterns in args.chip_load if matches(name, patterns)]
        if not sdc:
            raise ValueError(f"no chip load for {name}")
        candidates = [sdc[0]]
        if name in partner:
            candidates.append(model.capacitance[partner[name]])
        if matches(name, args.open):
            candidates.append(0.0)
        loads[name] = (min(candidates), max(candidates))
        sources[name] = f"{sdc[0]:g} fF" + (f", {partner[name]}" if name in partner else "") + \
            (", open" if matches(name, args.open) else "")

    drivers = {}
    for name in inputs:
        cells = [cell for cell, *patterns in args.drive if matches(name, patterns)]
        if not cells:
            raise ValueError(f"no driver for {name}")
        drivers[name] = cells[0]
    tables = {cell: driver_transitions(cell, libs) for cell in sorted(set(drivers.values()))}
    clock_slew = max(slew_into(tables[drivers[args.clock]], model.capacitance[args.clock], DRIVER_INPUT_SLEW))
    slews = {}
    for name in inputs:
        low, high = slew_into(tables[drivers[name]], model.capacitance[name], DRIVER_INPUT_SLEW)
        sources[name] = drivers[name]
        if name in partner:
            source = partner[name]
            high = max(high, output_slew(model, source, loads[source][1], clock_slew))
            sources[name] += f", {source}"
        slews[name] = (low, high)
    return slews, loads, sources


def table_ends(model, args):
    """Ends of the model's own indices: constrained slew at each input, load at each output, and the clock slew."""
    slews, loads, clock = {}, {}, []
    for name, tables in model.tables.items():
        direction = model.ports[name][0]
        found = []
        for _, _, table in tables:
            for variable in ("related_pin_transition", "input_net_transition"):
                if table.ends(variable):
                    clock.append(table.ends(variable))
            variable = "constrained_pin_transition" if direction == "input" else "total_output_net_capacitance"
            if name != args.clock and table.ends(variable):
                found.append(table.ends(variable))
        if not found:
            continue
        low, high = min(end[0] for end in found), max(end[1] for end in found)
        if direction == "input":
            slews[name] = (low, high)
        else:
            loads[name] = (max(0.0, low - model.capacitance[name]), max(0.0, high - model.capacitance[name]))
    if not clock:
        raise ValueError("the model has no table indexed by the clock's slew")
    return slews, loads, (min(end[0] for end in clock), max(end[1] for end in clock))


def group_ends(values):
    """Widens each port's range to the range of its bus."""
    groups = {}
    for name, (low, high) in values.items():
        group = groups.setdefault(bus_of(name), [low, high])
        group[0], group[1] = min(group[0], low), max(group[1], high)
    return {name: tuple(groups[bus_of(name)]) for name in values}, groups


def conditions_of(model, libs, args):
    """Clock slew, input slews and output loads of each condition, and the ranges for the report."""
    chip_slews, chip_loads, sources = chip_ranges(model, libs, args)
    chip_slews, slew_groups = group_ends(chip_slews)
    chip_loads, load_groups = group_ends(chip_loads)
    ends_slews, ends_loads, clock_ends = table_ends(model, args)
    inputs = [name for name in chip_slews if name != args.clock]
    outputs = list(chip_loads)
    conditions = {}
    for name in CONDITIONS:
        conditions[name] = {"clock": None, "slew": {}, "load": {}}
    conditions["nominal"].update(clock=args.slew, slew={name: args.slew for name in inputs},
                                 load={name: args.load for name in outputs})
    for position, name in enumerate(("chip_min", "chip_max")):
        conditions[name].update(clock=chip_slews[args.clock][position],
                                slew={port: chip_slews[port][position] for port in inputs},
                                load={port: chip_loads[port][position] for port in outputs})
    for position, name in enumerate(("table_min", "table_max")):
        conditions[name].update(clock=clock_ends[position],
                                slew={port: ends_slews.get(port, (args.slew, args.slew))[position] for port in inputs},
                                load={port: ends_loads.get(port, (args.load, args.load))[position] for port in outputs})
    ranges = []
    for group in sorted(set(bus_of(name) for name in model.ports)):
        members = [name for name in model.ports if bus_of(name) == group]
        direction = model.ports[members[0]][0]
        chip = slew_groups.get(group) if direction == "input" else load_groups.get(group)
        ends = ends_slews if direction == "input" else ends_loads
        if group == args.clock:
            ends = {args.clock: clock_ends}
        known = [ends[name] for name in members if name in ends]
        table = (min(end[0] for end in known), max(end[1] for end in known)) if known else None
        source = sources[members[0]]
        if len(members) > 1:
            source = re.sub(r"\[\d+\]", "[*]", source)
        ranges.append((group, direction, source, chip, table))
    return conditions, ranges


def write_conditions(path, conditions):
    with open(path, "w") as stream:
        for name in CONDITIONS:
            setting = conditions[name]
            stream.write(f"condition {name}\n")
            stream.write(f"clock {setting['clock']:.4f}\n")
            for kind in ("slew", "load"):
                by_value = {}
                for port, value in setting[kind].items():
                    by_value.setdefault(round(value, 4), []).append(port)
                for value, ports in sorted(by_value.items()):
                    stream.write(f"{kind} {value:.4f} {{{' '.join(sorted(ports))}}}\n")


def write_port_spef(spef, path):
    """The parasitics of the nets at the output ports alone, with the names that they use."""
    header, names, port_lines, nets = [], {}, [], []
    section, block, keep = "header", [], False
    with open(spef) as stream:
        for line in stream:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                else:
                    header.append(line)
                continue
            if section == "names" and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                continue
            if line.startswith("*PORTS"):
                section = "ports"
            if section == "ports" and not line.startswith("*D_NET"):
                port_lines.append(line)
                continue
            section = "nets"
            if line.startswith("*D_NET"):
                block, keep = [line], False
                continue
            block.append(line)
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "*P" and fields[2] == "O":
                keep = True
            if line.startswith("*END"):
                if keep:
                    nets.append(block)
                block = []
    if not nets:
        raise ValueError(f"{spef} has no net at an output port")
    used = {key for block in nets for line in block for key in re.findall(r"\*\d+", line)}
    with open(path, "w") as stream:
        stream.writelines(header)
        stream.write("*NAME_MAP\n")
        for key in sorted(used & set(names), key=lambda key: int(key[1:])):
            stream.write(f"{key} {names[key]}\n")
        stream.write("\n")
        stream.writelines(port_lines)
        for block in nets:
            stream.writelines(block)
            stream.write("\n")


# timing sessions

def run_side(job):
    environment = dict(os.environ, **{job["variable"]: job["args"]})
    command = [job["sta"], "-no_init", "-no_splash", "-threads", str(job["threads"]), "-exit", job["script"]]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=job["timeout"])
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode(errors="replace") + "\ntimed out", 124
    with open(job["log"], "w") as stream:
        stream.write(output)
    ok = code == 0 and "DONE" in output.split() and os.path.exists(job["table"])
    return job, ok


def read_table(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or fields[0] not in CONDITIONS or fields[2] not in ("input", "output"):
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            rows[(fields[0], fields[1])] = (fields[2], [None if value == "-" else float(value) for value in fields[3:]])
    missing = [name for name in CONDITIONS if not any(key[0] == name for key in rows)]
    if missing:
        raise ValueError(f"{path}: no rows for {', '.join(missing)}")
    return rows


FIGURES = {
    "input": [("setup rise", lambda slack, period: period - slack), ("setup fall", lambda slack, period: period - slack),
              ("hold rise", lambda slack, period: -slack), ("hold fall", lambda slack, period: -slack)],
    "output": [("late rise", lambda slack, period: period - slack), ("late fall", lambda slack, period: period - slack),
               ("early rise", lambda slack, period: slack), ("early fall", lambda slack, period: slack)],
}
ARC_TYPES = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"}}


def compare(condition, block, model, ports, period, limit, held):
    """Rows of one condition and its faults."""
    faults = []
    rows = []
    block = {port: value for (name, port), value in block.items() if name == condition}
    model = {port: value for (name, port), value in model.items() if name == condition}
    for name, (direction, arcs) in sorted(ports.items()):
        kinds = {kind for related, kind in arcs if related == "clk"}
        if name == "clk" or name in held:
            continue
        if not kinds:
            if name in block and any(value is not None for value in block[name][1]):
                faults.append(f"{name}: timed in the block, no arc in the model")
            continue
        if not kinds <= ARC_TYPES[direction]:
            faults.append(f"{name}: unexpected arc types {sorted(kinds - ARC_TYPES[direction])}")
        if name not in block or name not in model:
            faults.append(f"{name}: missing from the {'block' if name not in block else 'model'} timing")
            continue
        for index, (label, convert) in enumerate(FIGURES[direction]):
            block_slack, model_slack = block[name][1][index], model[name][1][index]
            if block_slack is None or model_slack is None:
                faults.append(f"{name} {label}: untimed in the {'block' if block_slack is None else 'model'}")
                continue
            block_value, model_value = convert(block_slack, period), convert(model_slack, period)
            difference = model_value - block_value
            rows.append((condition, name, label, block_value, model_value, difference))
            if abs(difference) > limit:
                faults.append(f"{name} {label}: model {model_value:.1f} ps, block {block_value:.1f} ps")
    for name in block:
        if name not in ports and name not in held and any(value is not None for value in block[name][1]):
            faults.append(f"{name}: timed in the block, not a pin of the model")
    return rows, faults


def print_ranges(corner, ranges):
    print(f"corner {corner}: chip range (drivers from a step, partners' own slews) and the model's table ends")
    print(f"  {'ports':20}  {'dir':6}  {'driver, load, partner':50}  {'chip':>13}  {'table':>13}  unit")
    for group, direction, source, chip, table in ranges:
        chip_text = f"{chip[0]:.1f}..{chip[1]:.1f}" if chip else "-"
        table_text = f"{table[0]:.1f}..{table[1]:.1f}" if table else "-"
        unit = "ps" if direction == "input" else "fF"
        print(f"  {group:20}  {direction:6}  {source:50}  {chip_text:>13}  {table_text:>13}  {unit}")


def print_mode(corner, mode, rows, limit):
    print(f"corner {corner}, mode {mode}: worst model minus block in ps over every arc of the group")
    header = "".join(f"  {name.replace('_', ' '):>9}" for name in CONDITIONS)
    print(f"  {'ports':20}  {'arcs':>5}{header}  {'worst':>7}")
    groups = {}
    for row in rows:
        groups.setdefault(bus_of(row[1]), []).append(row)
    for group in sorted(groups):
        members = groups[group]
        cells = []
        for name in CONDITIONS:
            chosen = [row for row in members if row[0] == name]
            cells.append(f"{max(chosen, key=lambda row: abs(row[5]))[5]:+9.2f}" if chosen else f"{'-':>9}")
        count = len([row for row in members if row[0] == CONDITIONS[0]])
        worst = max(abs(row[5]) for row in members)
        mark = "  over" if worst > limit else ""
        print(f"  {group:20}  {count:5}{''.join('  ' + cell for cell in cells)}  {worst:7.2f}{mark}")
    cells = []
    for name in CONDITIONS:
        chosen = [abs(row[5]) for row in rows if row[0] == name]
        cells.append(f"{max(chosen):9.2f}" if chosen else f"{'-':>9}")
    count = len([row for row in rows if row[0] == CONDITIONS[0]])
    print(f"  {'all':20}  {count:5}{''.join('  ' + cell for cell in cells)}  "
          f"{max((abs(row[5]) for row in rows), default=0.0):7.2f}")


def check_ports(args):
    sta = shutil.which("sta")
    os.makedirs(args.out, exist_ok=True)
    faults = []
    if sta is None:
        print("cannot run: sta is not on the path")
        print("FAIL")
        return 1
    for path in (args.netlist, args.spef):
        if not os.path.isfile(path):
            faults.append(f"cannot read {path}")
    modes = []
    for entry in args.mode:
        if len(entry) < 3:
            faults.append(f"mode {entry[0]}: a period and an SDC are needed")
            continue
        name, period, sdc, cases = entry[0], entry[1], entry[2], entry[3:]
        held = {}
        for case in cases:
            port, _, value = case.partition("=")
            if value not in ("0", "1"):
                faults.append(f"mode {name}: cannot read the case '{case}'")
            held[port] = value
        if not os.path.isfile(sdc):
            faults.append(f"mode {name}: cannot read {sdc}")
        modes.append((name, float(period), sdc, held))

    # sta keeps stale parasitics at a port whose load changes, so the sessions read these again
    port_spef = os.path.join(args.out, "ports.spef")
    try:
        write_port_spef(args.spef, port_spef)
    except (OSError, ValueError) as error:
        faults.append(f"cannot write the output nets' parasitics: {error}")

    corners = {}
    jobs = []
    for entry in args.corner:
        if len(entry) < 3:
            faults.append(f"corner {entry[0]}: a model and the block's Liberty files are needed")
            continue
        name, path, libs = entry[0], entry[1], entry[2:]
        try:
            model = Model(path)
            if model.name != args.top:
                raise ValueError(f"the model's cell is {model.name}, not {args.top}")
            conditions, ranges = conditions_of(model, libs, args)
        except (OSError, ValueError, KeyError, IndexError) as error:
            faults.append(f"corner {name}: cannot read {path}: {error}")
            continue
        wrapper = os.path.join(args.out, f"model_{name}.v")
        write_wrapper(wrapper, model.name, model.ports, model.buses)
        conditions_file = os.path.join(args.out, f"conditions_{name}.txt")
        write_conditions(conditions_file, conditions)
        corners[name] = (model, ranges)
        for mode, period, sdc, held in modes:
            common = ["-period", period, "-case", tcl_list(item for pair in held.items() for item in pair),
                      "-conditions", conditions_file]
            block_args = ["-lib", tcl_list(libs), "-netlist", args.netlist, "-top", args.top, "-spef", args.spef,
                          "-port_spef", port_spef, "-sdc", sdc,
                          "-out", os.path.join(args.out, f"block_{mode}_{name}.txt")] + common
            model_args = ["-lib", tcl_list([path]), "-netlist", wrapper, "-top", f"{model.name}_model",
                          "-derate", tcl_list(args.derate),
                          "-out", os.path.join(args.out, f"model_{mode}_{name}.txt")] + common
            for side, side_args in (("block", block_args), ("model", model_args)):
                jobs.append({"corner": name, "mode": mode, "side": side, "args": tcl_list(side_args), "sta": sta,
                             "script": os.path.join(HERE, "model_check.tcl"), "variable": "MODEL_CHECK_ARGS",
                             "table": os.path.join(args.out, f"{side}_{mode}_{name}.txt"),
                             "log": os.path.join(args.out, f"{side}_{mode}_{name}.log"), "timeout": args.timeout})
    # the block sessions are the long ones: start them first
    jobs.sort(key=lambda job: job["side"] != "block")

    tables = {}
    for job, ok in run_jobs(jobs, args.threads):
        if not ok:
            faults.append(f"corner {job['corner']} mode {job['mode']}: the {job['side']} session failed, "
                          f"see {job['log']}")
            continue
        try:
            tables[(job["corner"], job["mode"], job["side"])] = read_table(job["table"])
        except ValueError as error:
            faults.append(str(error))

    print(f"limit {args.limit:g} ps; nominal: input slew {args.slew:g} ps, output load {args.load:g} fF")
    summary = []
    for name, (model, ranges) in corners.items():
        print()
        print_ranges(name, ranges)
        compared = set()
        for mode, period, sdc, held in modes:
            block, side = tables.get((name, mode, "block")), tables.get((name, mode, "model"))
            if block is None or side is None:
                continue
            rows = []
            for condition in CONDITIONS:
                condition_rows, condition_faults = compare(condition, block, side, model.ports, period, args.limit,
                                                           held)
                rows += condition_rows
                faults += [f"corner {name} mode {mode} {condition}: {fault}" for fault in condition_faults]
            if not rows:
                faults.append(f"corner {name} mode {mode}: no arc compared")
            compared |= {row[1] for row in rows}
            with open(os.path.join(args.out, f"compare_{mode}_{name}.txt"), "w") as stream:
                stream.write("condition port arc block_ps model_ps difference_ps\n")
                for row in rows:
                    stream.write("{} {} {} {:.2f} {:.2f} {:.2f}\n".format(row[0], row[1], row[2].replace(" ", "_"),
                                                                          *row[3:]))
            print()
            print_mode(name, mode, rows, args.limit)
            summary.append((name, mode, len(rows), max((abs(row[5]) for row in rows), default=0.0)))
        timed = {port for port, (_, arcs) in model.ports.items() if port != "clk" and arcs}
        for port in sorted(timed - compared):
            if all((name, mode, "block") in tables and (name, mode, "model") in tables for mode, *_ in modes):
                faults.append(f"corner {name}: {port} has arcs but was compared in no mode")
    print()
    print("worst difference by corner and mode")
    for name, mode, count, worst in summary:
        print(f"  {name:6}  {mode:6}  {count:6} figures  {worst:6.2f} ps")
    return verdict(faults, len(corners) == len(args.corner) and len(modes) == len(args.mode)
                   and len(tables) == 2 * len(corners) * len(modes))


def write_pair(path, cell, ports, buses):
    """Copy a to the west of copy b: a's chain output into b's chain input, b's credit back into a."""
    links = {"chain_out_data": ("a", "b", "chain_in_data"), "chain_out_valid": ("a", "b", "chain_in_valid"),
             "chain_in_credit": ("b", "a", "chain_out_credit")}
    declared = {name.split("[")[0] for name in ports}
    missing = [name for pair in links.items() for name in (pair[0], pair[1][2]) if name not in declared]
    if missing:
        raise ValueError(f"the model has no pin {', '.join(missing)}")
    width = {name: buses[name][1] if name in buses else None for name in declared}
    lines = [f"module {cell}_pair (clk);", "  input clk;"]
    for source, (driver, receiver, sink) in links.items():
        bits = width[source]
        lines.append(f"  wire {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{driver}_{source};")
    for instance in ("a", "b"):
        connections = [".clk(clk)"]
        for source, (driver, receiver, sink) in links.items():
            if instance == driver:
                connections.append(f".{source}({driver}_{source})")
            else:
                connections.append(f".{sink}({driver}_{source})")
        lines.append(f"  {cell} {instance} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check_abutment(args):
    sta = shutil.which("sta")
    os.makedirs(args.out, exist_ok=True)
    faults = []
    if sta is None:
        print("cannot run: sta is not on the path")
        print("FAIL")
        return 1
    jobs = []
    for name, model in args.corner:
        try:
            cell, ports, buses = model_ports(model)
            if cell != args.top:
                raise ValueError(f"the model's cell is {cell}, not {args.top}")
            netlist = os.path.join(args.out, f"pair_{name}.v")
            write_pair(netlist, cell, ports, buses)
        except (OSError, ValueError, KeyError, IndexError) as error:
            faults.append(f"corner {name}: cannot read {model}: {error}")
            continue
        options = ["-lib", model, "-netlist", netlist, "-top", f"{cell}_pair", "-period", args.period,
                   "-setup_uncertainty", args.uncertainty[0], "-hold_uncertainty", args.uncertainty[1],
                   "-derate", tcl_list(args.derate), "-slew", args.slew]
        jobs.append({"corner": name, "side": "pair", "args": tcl_list(options), "sta": sta,
                     "script": os.path.join(HERE, "..", "flow", "views_abutment.tcl"), "variable": "ABUTMENT_ARGS",
                     "table": netlist, "log": os.path.join(args.out, f"pair_{name}.log"), "timeout": args.timeout})

    print(f"{'corner':6}  {'link':7}  {'check':5}  {'paths':>5}  {'worst slack ps':>14}  endpoint")
    for job, ok in run_jobs(jobs, args.threads):
        if not ok:
            faults.append(f"corner {job['corner']}: the session failed, see {job['log']}")
            continue
        with open(job["log"]) as stream:
            found = [line.split() for line in stream if line.startswith("link ")]
        seen = set()
        for fields in found:
            if len(fields) != 9 or fields[3] != "paths" or fields[5] != "worst" or fields[7] != "at":
                faults.append(f"corner {job['corner']}: cannot read '{' '.join(fields)}'")
                continue
            link, check, count, slack, endpoint = fields[1], fields[2], int(fields[4]), float(fields[6]), fields[8]
            seen.add((link, check))
            print(f"{job['corner']:6}  {link:7}  {check:5}  {count:5}  {slack:14.2f}  {endpoint}")
            if slack < 0:
                faults.append(f"corner {job['corner']}: {check} misses by {-slack:.2f} ps {link} at {endpoint}")
        for link in ("a_to_b", "b_to_a"):
            for check in ("setup", "hold"):
                if (link, check) not in seen:
                    faults.append(f"corner {job['corner']}: no {check} result {link}")
    return verdict(faults, len(jobs) == len(args.corner))


def run_jobs(jobs, threads):
    workers = max(1, min(len(jobs), threads))
    for job in jobs:
        job["threads"] = max(1, threads // workers)
        if job["side"] != "pair" and os.path.exists(job["table"]):
            os.remove(job["table"])
    with ThreadPoolExecutor(max_workers=workers) as pool:
        return list(pool.map(run_side, jobs))


def verdict(faults, complete):
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    passed = complete and not faults
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("ports", help="every port arc of each model against the extracted block")
    ports.add_argument("--netlist", required=True, help="final netlist of the block")
    ports.add_argument("--spef", required=True, help="extracted parasitics of the block")
    ports.add_argument("--mode", nargs="+", action="append", required=True,
                       metavar=("NAME PERIOD SDC", "PORT=VALUE"),
                       help="a mode: its clock period in ps, the block's SDC and the ports it holds; repeat")
    ports.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME MODEL", "LIB"),
                       help="a corner, its model and the block's Liberty files; repeat for each corner")
    ports.add_argument("--drive", nargs="+", action="append", required=True, metavar=("CELL", "PORT"),
                       help="the chip's driver of the inputs that match the patterns; the first match counts")
    ports.add_argument("--chip-load", nargs="+", action="append", required=True, metavar=("FF", "PORT"),
                       help="the chip's load on the outputs that match the patterns; the first match counts")
    ports.add_argument("--link", nargs=2, action="append", default=[], metavar=("OUTPUT", "INPUT"),
                       help="an output bus that drives the same bit of an input bus of the next instance")
    ports.add_argument("--open", nargs="+", default=[], metavar="PORT", help="outputs that the chip may leave open")
    ports.add_argument("--clock", default="clk")
    ports.add_argument("--load", type=float, default=4.0, help="nominal load on every output in fF")
    ports.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")

    pair = commands.add_parser("abutment", help="two abutted copies of each model, timed across the chain")
    pair.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "MODEL"))
    pair.add_argument("--uncertainty", nargs=2, type=float, default=[30.0, 10.0], metavar=("SETUP", "HOLD"))
    pair.add_argument("--period", type=float, default=1000.0, help="clock period in ps")

    for command in (ports, pair):
        command.add_argument("--top", required=True, help="the block's top, which names the model's cell")
        command.add_argument("--derate", nargs=2, type=float, default=[0.95, 1.05], metavar=("EARLY", "LATE"),
                             help="the chip's derate on the model's delay arcs")
        command.add_argument("--slew", type=float, default=20.0, help="nominal transition at every input in ps")
        command.add_argument("--out", required=True, help="folder for logs and tables")
        command.add_argument("--threads", type=int, default=8, help="threads in all")
        command.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()
    return check_ports(args) if args.command == "ports" else check_abutment(args)


if __name__ == "__main__":
    sys.exit(main())

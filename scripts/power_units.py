#!/usr/bin/env python3
"""Workload power of a final layout by unit and by register group, from the files that power_breakdown.py leaves."""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
from picture import UNITS, clock_tree, label_cells, pin_direction  # noqa: E402
from lefdef import Def, ReadError, read_lefs, unescape  # noqa: E402
from power_breakdown import InputError, read_config  # noqa: E402

UNIT_NAMES = [unit[0] for unit in UNITS] + ["other", "banks"]
POSTERIOR = "posterior"
FLOW_SUFFIX = re.compile(r"\$.*$")
BIT_INDEX = re.compile(r"\[\d+\]$")
INDEX = re.compile(r"\[\d+\]")
SCAN_PINS = {"SI", "SE"}
SOURCE_KINDS = ("port", "pin", "flop", "toggles")


def register_name(name):
    return BIT_INDEX.sub("", FLOW_SUFFIX.sub("", name))


def register_group(name):
    """RTL register of a flop, with the indices of generate blocks and instance arrays folded so that the copies
    of a register make one group. Flops that the flow placed (spares) are folded by their numbers."""
    base = register_name(name)
    if "." not in base:
        return re.sub(r"\d+", "*", base)
    levels = base.split(".")
    return ".".join([INDEX.sub("[*]", level) for level in levels[:-1]] + levels[-1:])


def name_pattern(name):
    return re.compile(re.escape(name).replace(r"\[\*\]", r"\[\d+\]") + "$")


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{path} line {number}: not a name, a density and a duty: {line[:80]}")
            activity[fields[0]] = (float(fields[1]), float(fields[2]))
    if not activity:
        raise InputError(f"{path} holds no activity")
    return activity


def read_instances(path):
    with open(path) as stream:
        try:
            rows = json.load(stream)
        except ValueError as error:
            raise InputError(f"{path}: {error}")
    if not isinstance(rows, list) or not rows:
        raise InputError(f"{path} holds no instances")
    power = {}
    for row in rows:
        try:
            power[unescape(row["name"])] = (row["internal"], row["switching"], row["leakage"])
        except (KeyError, TypeError):
            raise InputError(f"{path}: an entry without name, internal, switching and leakage: {str(row)[:80]}")
    return power


def read_enables(path):
    with open(path, "rb") as stream:
        enables = tomllib.load(stream)
    for group, entry in enables.items():
        if not isinstance(entry, dict) or "signal" not in entry or not isinstance(entry.get("duty"), list) \
                or not isinstance(entry.get("less", []), list) or not isinstance(entry.get("scale", 1.0), (int, float)):
            raise InputError(f"{path}: {group} needs a signal, a list of duty sources and at most less and scale")
        for source in entry["duty"] + entry.get("less", []):
            if source != "never" and source.split(" ", 1)[0] not in SOURCE_KINDS:
                raise InputError(f"{path}: {group}: unknown source {source}")
    return enables


def clock_energy(samples):
    """Energy of one clock transition of a flop master. The timer gives an instance's internal power whole, so it
    is fitted as a clock + b (data and output) + c (scan input), in transitions a second, by least squares."""
    matrix = [[sum(x[i] * x[j] for x, _ in samples) for j in range(3)] for i in range(3)]
    vector = [sum(x[i] * y for x, y in samples) for i in range(3)]

    def determinant(m):
        return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1]) - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
                + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))

    whole = determinant(matrix)
    if abs(whole) <= 1e-9 * abs(matrix[0][0] * matrix[1][1] * matrix[2][2]):
        return None
    replaced = [[vector[i]] + matrix[i][1:] for i in range(3)]
    return determinant(replaced) / whole


def row(columns, widths):
    cells = [f"{columns[0]:<{widths[0]}}"]
    cells += [f"{column:>{width}}" if width else column for column, width in zip(columns[1:], widths[1:])]
    return " ".join(cells).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for the banks' adders")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout as DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and bank LEF files")
    parser.add_argument("--power", required=True, help="folder of power_breakdown.py's session files")
    parser.add_argument("--enables", help="the RTL's qualifying signals of register groups (TOML)")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--min-flops", type=int, default=16, help="least flops of one copy of a candidate group")
    parser.add_argument("--quiet", type=float, default=0.1, help="most Q toggles a clock edge of a candidate group")
    parser.add_argument("--gate-uw", type=float, default=5.0, help="cost of one clock gate, uW")
    parser.add_argument("--gate-flops", type=int, default=64, help="flops behind one clock gate")
    args = parser.parse_args()

    try:
        inputs = {name: os.path.join(args.power, name)
                  for name in ("instances.json", "activity.tsv", "sequential.txt", "groups.json")}
        paths = [args.config, args.def_file, *args.lef, *inputs.values()] + ([args.enables] if args.enables else [])
        for path in paths:
            if not os.path.isfile(path):
                raise InputError(f"no {path}")
        adders = read_config(args.config).get("macro_mw", {})
        power = read_instances(inputs["instances.json"])
        activity = read_activity(inputs["activity.tsv"])
        with open(inputs["sequential.txt"]) as stream:
            sequential = set(stream.read().split())
        if not sequential:
            raise InputError(f"{inputs['sequential.txt']} names no master")
        with open(inputs["groups.json"]) as stream:
            try:
                timer_total = json.load(stream)["Total"]["total"] * 1000.0
            except (ValueError, KeyError, TypeError) as error:
                raise InputError(f"{inputs['groups.json']} has no total: {error}")
        enables = read_enables(args.enables) if args.enables else {}
        lef = read_lefs(args.lef)
        design = Def(args.def_file)
    except (OSError, ReadError, InputError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 1

    def fail(message):
        print(f"cannot run: {message}")
        print("FAIL")
        return 1

    missing = sorted({component.master for component in design.components.values()} - set(lef.macros))
    if missing:
        return fail(f"masters in no LEF: {', '.join(missing[:5])}")
    if args.clock not in design.pins:
        return fail(f"no port {args.clock} in {args.def_file}")
    if args.clock not in activity or activity[args.clock][0] <= 0:
        return fail(f"no activity of the clock {args.clock} in {inputs['activity.tsv']}")
    cycle_rate = activity[args.clock][0] / 2.0

    # every instance of the timer must be a cell of the layout, and every wired cell must have power
    extra = sorted(set(power) - set(design.components))
    if extra:
        return fail(f"{len(extra)} instances of {inputs['instances.json']} are not in the layout, such as {extra[0]}")
    wired = {instance for pins in design.nets.values() for instance, _ in pins if instance != "PIN"}
    unpowered = sorted(wired - set(power))
    if unpowered:
        return fail(f"{len(unpowered)} wired cells have no power, such as {unpowered[0]}")

    clock_nets, tree_cells = clock_tree(design, lef, args.clock)
    label = label_cells(design, lef, clock_nets)

    connections = defaultdict(dict)
    drivers = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            connections[instance][pin] = net
            if pin_direction(lef, design, instance, pin) == "OUTPUT":
                drivers[net] = instance

    def unit_of(name):
        if lef.macros[design.components[name].master].is_block():
            return "banks"
        return UNITS[label[name]][0] if name in label else "other"

    def density(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            raise InputError(f"no activity of {key}")
        return activity[key][0]

    # flops, their clock source and activity
    flops = {}
    for name in power:
        master = design.components[name].master
        if master not in sequential or name in tree_cells:
            continue
        pins = connections[name]
        clock_pins = [pin for pin, net in pins.items() if net in clock_nets]
        if len(clock_pins) != 1:
            return fail(f"flop {name} has {len(clock_pins)} pins on the clock tree, not one")
        net = pins[clock_pins[0]]
        source = args.clock
        while net != design.pins[args.clock].net:
            cell = drivers.get(net)
            if cell not in tree_cells:
                return fail(f"the clock of flop {name} comes from {cell or 'no driver'}, which is not on the tree")
            if "GCLK" in lef.macros[design.components[cell].master].pins:
                source = cell
                break
            inputs_of = [pin.name for pin in lef.macros[design.components[cell].master].signal_pins("INPUT")]
            net = connections[cell][inputs_of[0]]

        try:
            clock_key = f"{name}.{clock_pins[0]}"
            if clock_key in activity:
                clock = activity[clock_key][0]
            elif source == args.clock:
                clock = activity[args.clock][0]
            else:
                raise InputError(f"no activity of {clock_key}, which a gate drives")
            outputs = [pin for pin in pins if pin_direction(lef, design, name, pin) == "OUTPUT"]
            if not outputs:
                raise InputError(f"flop {name} drives nothing")
            output = "Q" if "Q" in outputs else outputs[0]
            data = sum(density(name, pin) for pin in pins if pin not in SCAN_PINS and pin != clock_pins[0])
            scan = sum(density(name, pin) for pin in pins if pin in SCAN_PINS)
            q_density = density(name, output)
        except InputError as error:
            return fail(error)
        q_duty = activity[f"{name}.{output}"][1]
        internal, switching, leakage = power[name]
        flops[name] = {"master": master, "unit": unit_of(name), "group": register_group(name),
                       "copy": register_name(name), "source": INDEX.sub("[*]", source) if source != args.clock
                       else f"{args.clock} (ungated)", "clock": clock, "q": q_density,
                       "q_duty": 1.0 - q_duty if output.endswith("N") else q_duty, "samples": [clock, data, scan],
                       "internal": internal, "dynamic": internal + switching, "leakage": leakage}

    # clock energy per master, the pooled fit standing in for masters with few flops
    by_master = defaultdict(list)
    for flop in flops.values():
        by_master[flop["master"]].append((flop["samples"], flop["internal"]))
    pooled = clock_energy([sample for samples in by_master.values() for sample in samples])
    if pooled is None:
        return fail("the flops' internal power cannot be fitted to their pins' activity")
    energy = {}
    pooled_masters = set()
    for master, samples in by_master.items():
        fitted = clock_energy(samples) if len(samples) >= 10 else None
        if fitted is None or fitted <= 0:
            fitted = pooled
            pooled_masters.add(master)
        energy[master] = fitted
    for flop in flops.values():
        flop["pin"] = min(energy[flop["master"]] * flop["clock"], flop["internal"])

    # sinks of every clock cell, by unit and by register group
    loads = defaultdict(list)
    for net in clock_nets:
        cell = drivers.get(net)
        for instance, pin in design.nets.get(net, []):
            if instance != "PIN" and instance != cell and pin_direction(lef, design, instance, pin) == "INPUT":
                loads[cell].append(instance)
    sinks = {}

    def sinks_of(cell):
        if cell not in sinks:
            total = Counter()
            for load in loads[cell]:
                if load in tree_cells:
                    total.update(sinks_of(load))
                else:
                    total[(unit_of(load), flops[load]["group"] if load in flops else None)] += 1
            sinks[cell] = total
        return sinks[cell]

    clock_power = defaultdict(float)
    clock_leakage = defaultdict(float)
    tree_by_group = defaultdict(float)
    for cell in tree_cells:
        counts = sinks_of(cell)
        if not counts:
            return fail(f"clock cell {cell} drives no register or bank, so it has no unit")
        internal, switching, leakage = power[cell]
        whole = sum(counts.values())
        for (unit, group), count in counts.items():
            clock_power[unit] += (internal + switching) * count / whole
            clock_leakage[unit] += leakage * count / whole
            if group is not None:
                tree_by_group[group] += (internal + switching) * count / whole

    # units
    columns = defaultdict(lambda: defaultdict(float))
    flop_count = Counter()
    banks = Counter()
    for name, (internal, switching, leakage) in power.items():
        if name in tree_cells:
            continue
        unit = unit_of(name)
        dynamic = internal + switching
        if unit == "banks":
            master = design.components[name].master
            dynamic += adders.get(master, 0.0) / 1000.0
            banks[master] += 1
        if name in flops:
            columns[unit]["registers"] += dynamic
            flop_count[unit] += 1
        else:
            columns[unit]["combinational"] += dynamic
        columns[unit]["leakage"] += leakage
    for unit in clock_power:
        columns[unit]["clock"] += clock_power[unit]
        columns[unit]["leakage"] += clock_leakage[unit]
    total = sum(sum(values.values()) for values in columns.values()) * 1000.0
    added = sum(count * adders.get(master, 0.0) for master, count in banks.items())
    if abs(total - added - timer_total) > 0.001 * timer_total:
        return fail(f"the instances add up to {total - added:.3f} mW, the timer's groups to {timer_total:.3f} mW")

    # register groups
    groups = defaultdict(lambda: {"flops": 0, "copies": set(), "units": Counter(), "sources": Counter(),
                                  "dynamic": 0.0, "pin": 0.0, "clock": 0.0, "q": 0.0})
    for flop in flops.values():
        group = groups[flop["group"]]
        group["flops"] += 1
        group["copies"].add(flop["copy"])
        group["units"][flop["unit"]] += 1
        group["sources"][flop["source"]] += 1
        for key in ("dynamic", "pin", "clock", "q"):
            group[key] += flop[key]
    for name, group in groups.items():
        group["per_copy"] = group["flops"] / len(group["copies"])
        group["edges"] = group["clock"] / group["flops"] / 2.0 / cycle_rate
        group["toggles"] = group["q"] / group["flops"] / cycle_rate
        group["unit"] = ", ".join(unit for unit, _ in group["units"].most_common())
        group["source"] = ", ".join(source for source, _ in group["sources"].most_common())
        group["gates"] = len(group["copies"]) * math.ceil(group["per_copy"] / args.gate_flops)

    # qualifying signals
    by_register = {FLOW_SUFFIX.sub("", name): name for name in flops}

    def source_value(source):
        if source == "never":
            return 0.0
        kind, name = source.split(" ", 1)
        pattern = name_pattern(name)
        if kind in ("port", "pin"):
            values = [duty for key, (_, duty) in activity.items() if pattern.match(key)]
        else:
            matched = [flop for key, flop in by_register.items() if pattern.match(key)]
            if kind == "flop":
                values = [flops[flop]["q_duty"] for flop in matched]
            else:
                values = [flops[flop]["q"] / cycle_rate for flop in matched]
        if not values:
            raise InputError(f"the source {source} is in neither the activity nor the layout")
        return sum(values) / len(values)

    readings = {}
    try:
        for name, entry in enables.items():
            if name not in groups:
                continue
            duty = sum(source_value(source) for source in entry["duty"])
            duty -= sum(source_value(source) for source in entry.get("less", []))
            readings[name] = (max(duty * entry.get("scale", 1.0), 0.0), entry)
    except InputError as error:
        return fail(error)

    candidates = []
    for name, group in groups.items():
        if group["per_copy"] < args.min_flops:
            continue
        share = group["toggles"] / group["edges"] if group["edges"] > 0 else 0.0
        if share > args.quiet and not (name in readings and readings[name][0] < group["edges"]):
            continue
        duty = readings[name][0] if name in readings else None
        # without a reading, the busiest bit's toggles bound the cycles in which the group must load
        if duty is None:
            duty = max(flop["q"] for flop in flops.values() if flop["group"] == name) / cycle_rate
        off = max(0.0, 1.0 - duty / group["edges"]) if group["edges"] > 0 else 0.0
        saving = group["pin"] * off * 1000.0 - group["gates"] * args.gate_uw / 1000.0
        candidates.append((name, group, share, duty, off, saving))
    candidates.sort(key=lambda item: -item[5])

    # report
    print(f"unit and register power of {args.level}, workload at TT")
    print(f"power     {inputs['instances.json']}, {len(power)} instances")
    print(f"          {timer_total:.3f} mW from the timer and {added:g} mW added for the banks")
    print(f"activity  {inputs['activity.tsv']}, {cycle_rate / 1e9:.3f} G cycles a second on {args.clock}")
    print(f"layout    {args.def_file}")
    print("banks     " + ", ".join(f"{count} {master}" + (f" at Liberty plus {adders[master]:g} mW each"
                                                         if master in adders else " at Liberty alone")
                                   for master, count in banks.items()))
    print(f"clock     {len(tree_cells)} cells of the tree, each split over the units and register groups by the")
    print("          register and bank clock pins below it")
    print("pins      a flop's clock-pin power is the energy of a clock transition, fitted per master, times the")
    print("          transitions at its clock pin, and at most its internal power")
    for master, samples in sorted(by_master.items(), key=lambda item: -len(item[1])):
        print(f"          {master:22} {len(samples):6d} flops  {energy[master] * 1e15:.3f} fJ"
              + ("  (pooled fit)" if master in pooled_masters else ""))
    print()

    widths = [16, 7, 10, 8, 14, 8, 9, 6]
    print("power by unit in mW, dynamic in the first three columns and leakage apart; clock is the unit's share")
    print("of the clock network, and the banks' combinational column holds the macros")
    print(row(["unit", "flops", "registers", "clock", "combinational", "leakage", "total", "%"], widths))
    sums = defaultdict(float)
    for unit in UNIT_NAMES:
        values = {key: columns[unit][key] * 1000.0 for key in ("registers", "clock", "combinational", "leakage")}
        line_total = sum(values.values())
        for key, value in values.items():
            sums[key] += value
        print(row([unit, f"{flop_count[unit]}", f"{values['registers']:.3f}", f"{values['clock']:.3f}",
                   f"{values['combinational']:.3f}", f"{values['leakage']:.3f}", f"{line_total:.3f}",
                   f"{100.0 * line_total / total:.1f}"], widths))
    print(row(["total", f"{sum(flop_count.values())}", f"{sums['registers']:.3f}", f"{sums['clock']:.3f}",
               f"{sums['combinational']:.3f}", f"{sums['leakage']:.3f}", f"{total:.3f}", "100.0"], widths))
    print()

    width = max(len(name) for name in groups)
    widths = [width, 6, 6, 14, 9, 9, 6, 6, 0]
    print("register groups by register power (dynamic, mW, clock pins included), copies of generate blocks folded in;")
    print("edges are the rising clock edges a cycle at the clock pins, and Q the mean toggles a cycle of a bit")
    print(row(["group", "copies", "flops", "unit", "registers", "clock pin", "edges", "Q", "clock source"], widths))
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["dynamic"]):
        print(row([name, f"{len(group['copies'])}", f"{group['flops']}", group["unit"],
                   f"{group['dynamic'] * 1000.0:.3f}", f"{group['pin'] * 1000.0:.3f}", f"{group['edges']:.3f}",
                   f"{group['toggles']:.3f}", group["source"]], widths))
    print()

    print(f"clock gate candidates: groups of at least {args.min_flops} flops a copy whose Q toggles at most "
          f"{args.quiet:g} times a clock edge,")
    print("or whose qualifying signal has a duty below their edges. The saving (mW) is the clock-pin power times the")
    print(f"share of edges that a gate on that signal removes (off), less {args.gate_uw:g} uW a gate of "
          f"{args.gate_flops} flops. It leaves out")
    print("the clock tree's share of the group (tree, mW), part of which a gate above its leaf buffers saves too.")
    widths = [width, 6, 9, 9, 7, 6, 6, 6, 6, 5, 7]
    for title, chosen in (("other units", [item for item in candidates if POSTERIOR not in item[1]["units"]]),
                          ("posterior, gated in revision C", [item for item in candidates
                                                              if POSTERIOR in item[1]["units"]])):
        print()
        print(title)
        print(row(["group", "flops", "registers", "clock pin", "tree", "edges", "Q/edge", "duty", "off", "gates",
                   "saving"], widths))
        for name, group, share, duty, off, saving in chosen:
            print(row([name, f"{group['flops']}", f"{group['dynamic'] * 1000.0:.3f}", f"{group['pin'] * 1000.0:.3f}",
                       f"{tree_by_group[name] * 1000.0:.3f}", f"{group['edges']:.3f}", f"{share:.3f}", f"{duty:.4f}",
                       f"{off:.3f}", f"{group['gates']}", f"{saving:.3f}"], widths))
            if name in readings:
                entry = readings[name][1]
                sources = " + ".join(entry["duty"]) + "".join(f" - {source}" for source in entry.get("less", []))
                scale = f" times {entry['scale']:g}" if "scale" in entry else ""
                print(f"  {group['unit']}, from {group['source']}; qualified by {entry['signal']}")
                print(f"  duty: {sources}{scale}")
            else:
                print(f"  {group['unit']}, from {group['source']}; no reading of the RTL, so the duty is the busiest "
                      f"bit's toggles")
        listed = sum(item[5] for item in chosen if item[5] > 0)
        print(f"{len(chosen)} groups, {listed:.3f} mW in those with a saving")
    print()
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

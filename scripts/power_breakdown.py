#!/usr/bin/env python3
"""Workload power of a final layout by group and by unit, with the activity of the sign-off's workload run."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
from picture import UNITS, clock_tree, label_cells  # noqa: E402
from lefdef import Def, ReadError, read_lefs, unescape  # noqa: E402

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUPS = ("clock network", "registers", "combinational logic", "banks", "leakage")


class InputError(Exception):
    pass


def tcl_unquote(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path, table):
    """Writes the names and values of the activity file as a table and leaves out its closing lines, which
    set the values in the sign-off's own session."""
    names = []
    with open(path) as stream, open(table, "w") as out:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                name, density, duty = tcl_unquote(match.group(1)), float(match.group(2)), float(match.group(3))
                out.write(f"{name}\t{density!r}\t{duty!r}\n")
                names.append(name)
            elif line.startswith("foreach ") and names:
                break
            else:
                raise InputError(f"{path} line {number}: not an activity line: {line[:80]}")
    if not names:
        raise InputError(f"{path} holds no activity")
    return names


def read_run(folder, workload, window):
    """The bench run that the activity comes from, from the log and command line beside the file."""
    command_file = os.path.join(folder, "run.log.cmd")
    log_file = os.path.join(folder, "run.log")
    for path in (command_file, log_file):
        if not os.path.isfile(path):
            raise InputError(f"no {path}, so the run behind the activity is unknown")
    with open(command_file) as stream:
        words = shlex.split(stream.read())
    settings = [f"+{setting}" for setting in workload.split(",")]
    for setting in settings:
        if setting not in words:
            raise InputError(f"the activity's run was not the workload's: {setting} is not in {command_file}")
    with open(log_file) as stream:
        log = stream.read()
    if not re.search(r"^BENCH PASS$", log, re.M):
        raise InputError(f"{log_file} has no BENCH PASS")
    header = re.search(r"^run (\S+), seed (\d+),.*period ([\d.]+) ns", log, re.M)
    if header is None:
        raise InputError(f"{log_file} has no run line")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.M))
    for name in window:
        if name not in figures:
            raise InputError(f"{log_file} has no figure {name}")
    start, end = (float(figures[name]) for name in window)
    period = float(header.group(3))
    return {"arguments": " ".join(settings), "seed": header.group(2),
            "start": start, "end": end, "period": period, "cycles": round((end - start) / period)}


def read_config(path):
    """The [power] section of a level's sign-off configuration, its included limits merged in."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    power = {}
    if "include" in config:
        with open(config["include"], "rb") as stream:
            power.update(tomllib.load(stream).get("power", {}))
    power.update(config.get("power", {}))
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            raise InputError(f"{path} has no power.{key}")
    return power


def read_reference(path, level):
    if path.endswith(".json"):
        with open(path) as stream:
            figures = json.load(stream).get("figures", {})
        if "power_mw" not in figures:
            raise InputError(f"{path} has no figure power_mw")
        return float(figures["power_mw"])
    with open(path, newline="") as stream:
        values = [row["value"] for row in csv.DictReader(stream)
                  if row["name"] == level and row["figure"] == "power_mw"]
    if len(values) != 1:
        raise InputError(f"{path} has {len(values)} power_mw rows for {level}, not one")
    return float(values[0])


def run_session(args, table):
    environment = dict(os.environ, POWER_LIBERTY=" ".join(args.liberty), POWER_ODB=args.odb, POWER_SPEF=args.spef,
                       POWER_SDC=args.sdc, POWER_ACTIVITY=table, POWER_OUT=args.out)
    command = [args.tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "..", "flow", "power_breakdown.tcl")]
    log = os.path.join(args.out, "session.log")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode(errors="replace") + "\ntimed out", 124
    except OSError as error:
        output, code = str(error), 127
    with open(log, "w") as stream:
        stream.write(output)
    if code != 0 or "cannot run:" in output:
        tail = "\n".join(output.splitlines()[-5:])
        raise InputError(f"the power session failed (exit {code}), see {log}:\n{tail}")
    pins = re.search(r"^pins: (\d+) connected, (\d+) annotated, (\d+) from the clock$", output, re.M)
    unlinked = re.search(r"^wired cells without Liberty: (\d+)(.*)$", output, re.M)
    if pins is None or unlinked is None:
        raise InputError(f"no pin count in {log}")
    if int(unlinked.group(1)):
        raise InputError(f"{unlinked.group(1)} wired cells have no Liberty cell, such as{unlinked.group(2)}")
    return [int(value) for value in pins.groups()]


def read_json(path):
    if not os.path.isfile(path):
        raise InputError(f"the power session wrote no {path}")
    with open(path) as stream:
        return json.load(stream)


def table(title, rows, total, counts=None):
    lines = [f"{title:24}" + (f" {'cells':>8}" if counts else "") + f" {'mW':>9} {'%':>6}"]
    for name, value in rows:
        cells = f" {counts[name]:8d}" if counts else ""
        lines.append(f"{name:24}{cells} {value:9.3f} {100 * value / total:6.1f}")
    cells = f" {sum(counts.values()):8d}" if counts else ""
    lines.append(f"{'total':24}{cells} {total:9.3f} {100.0:6.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--odb", required=True, help="final layout database")
    parser.add_argument("--def", dest="def_file", required=True, help="the same layout as DEF, for the units")
    parser.add_argument("--spef", required=True, help="parasitics of the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and bank LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the corner, banks included")
    parser.add_argument("--corner", default="TT", help="name of the corner, for the report")
    parser.add_argument("--sdc", required=True, help="functional SDC, for the clock, drivers and loads")
    parser.add_argument("--activity", required=True, help="the sign-off's activity file of the workload run")
    parser.add_argument("--reference", required=True,
                        help="sign-off report.json, or the record of figures (CSV), with power_mw of this layout")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed difference from power_mw in percent")
    parser.add_argument("--min-annotated", type=float, default=100.0, help="least share of pins with activity, percent")
    parser.add_argument("--tool", required=True, help="the layout tool, which runs the power session")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True, help="folder for the session's files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        for path in [args.config, args.odb, args.def_file, args.spef, args.sdc, args.activity, args.reference,
                     *args.lef, *args.liberty]:
            if not os.path.isfile(path):
                raise InputError(f"no {path}")
        settings = read_config(args.config)
        adders = settings.get("macro_mw", {})
        run = read_run(os.path.dirname(args.activity), settings["workload"], (settings["from_ns"], settings["to_ns"]))
        reference = read_reference(args.reference, args.level)
        activity_table = os.path.join(args.out, "activity.tsv")
        names = read_activity(args.activity, activity_table)
        connected, annotated, from_clock = run_session(args, activity_table)
        groups = read_json(os.path.join(args.out, "groups.json"))
        instances = read_json(os.path.join(args.out, "instances.json"))
        with open(os.path.join(args.out, "sequential.txt")) as stream:
            sequential = set(stream.read().split())

        lef = read_lefs(args.lef)
        design = Def(args.def_file)
    except (OSError, ReadError, InputError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 1

    failed = []
    missing = sorted({component.master for component in design.components.values()} - set(lef.macros))
    if missing:
        print(f"cannot run: masters in no LEF: {', '.join(missing[:5])}")
        print("FAIL")
        return 1
    if args.clock not in design.pins:
        print(f"cannot run: no port {args.clock} in {args.def_file}")
        print("FAIL")
        return 1
    # An activity file of another netlist names cells that this layout lacks.
    foreign = sorted({name.rsplit(".", 1)[0] for name in names if name not in design.pins} - set(design.components))
    if foreign:
        failed.append(f"the activity names {len(foreign)} cells that the layout lacks, such as {foreign[0]}")

    clock_nets, tree_cells = clock_tree(design, lef, args.clock)
    label = label_cells(design, lef, clock_nets)

    # instances of the timer against the DEF's
    power = {unescape(row["name"]): row for row in instances}
    extra = sorted(set(power) - set(design.components))
    if extra:
        failed.append(f"{len(extra)} instances of the database are not in the DEF, such as {extra[0]}")
    wired = {instance for pins in design.nets.values() for instance, _ in pins if instance != "PIN"}
    unpowered = sorted(wired - set(power))
    if unpowered:
        failed.append(f"{len(unpowered)} wired cells of the DEF have no power, such as {unpowered[0]}")

    by_group = defaultdict(float)
    by_unit = defaultdict(float)
    cells = Counter()
    banks = Counter()
    for name, row in power.items():
        component = design.components.get(name)
        if component is None:
            continue
        dynamic = row["internal"] + row["switching"]
        macro = lef.macros[component.master]
        if macro.is_block():
            group = unit = "banks"
            dynamic += adders.get(component.master, 0.0) / 1000.0
            banks[component.master] += 1
        elif name in tree_cells:
            group = unit = "clock network"
        else:
            group = "registers" if component.master in sequential else "combinational logic"
            unit = UNITS[label[name]][0] if name in label else "other"
        by_group[group] += dynamic * 1000.0
        by_group["leakage"] += row["leakage"] * 1000.0
        by_unit[unit] += (dynamic + row["leakage"]) * 1000.0
        if name in wired:
            cells[unit] += 1
    for master in adders:
        if banks[master] == 0:
            failed.append(f"power.macro_mw names {master}, which the layout has no instance of")

    total = sum(by_group.values())
    if "Total" not in groups:
        print(f"cannot run: the timer's groups have no total, see {os.path.join(args.out, 'groups.json')}")
        print("FAIL")
        return 1
    timer_total = groups["Total"]["total"] * 1000.0
    added = sum(count * adders.get(master, 0.0) for master, count in banks.items())
    if abs(total - added - timer_total) > 0.001 * timer_total:
        failed.append(f"the instances add up to {total - added:.3f} mW, the timer's groups to {timer_total:.3f} mW")

    # report
    banks_text = ", ".join(f"{count} {master}" + (f" at Liberty plus {adders[master]:g} mW each" if master in adders
                                                  else " at Liberty alone") for master, count in banks.items())
    print(f"workload power of {args.level} at {args.corner}")
    print(f"layout    {args.odb}")
    print(f"          parasitics {args.spef}")
    print(f"activity  {args.activity}")
    print(f"run       {run['arguments']}, seed {run['seed']}, from {run['start']:g} to {run['end']:g} ns "
          f"({run['cycles']} cycles of {run['period']:.3f} ns)")
    print(f"banks     {banks_text}; the banks have a typical view only, so their figures are estimates")
    share = 100.0 * (annotated + from_clock) / connected if connected else 0.0
    print(f"pins      {annotated + from_clock} of {connected} with activity ({share:.2f} %), {from_clock} of "
          f"them on the ungated clock, from its definition; {len(names)} names in the activity file")
    print()
    for line in table("group", [(group, by_group[group]) for group in GROUPS], total):
        print(line)
    print()
    unit_names = [unit[0] for unit in UNITS] + ["other", "banks", "clock network"]
    for line in table("unit", [(unit, by_unit[unit]) for unit in unit_names], total,
                      {unit: cells[unit] for unit in unit_names}):
        print(line)
    print()

    if share < args.min_annotated:
        failed.append(f"{share:.2f} % of the pins have activity, fewer than {args.min_annotated:g} %, "
                      f"see {os.path.join(args.out, 'unannotated.txt')}")
    difference = total - reference
    relative = 100.0 * difference / reference
    verdict = "ok" if abs(relative) <= args.tolerance else "over"
    print(f"sign-off power_mw {reference:.3f} ({args.reference}), here {total:.3f}: {difference:+.3f} mW "
          f"({relative:+.2f} %) against at most {args.tolerance:g} %: {verdict}")
    if verdict != "ok":
        failed.append(f"the total is {relative:+.2f} % from the sign-off's power_mw")
    for message in failed:
        print(message)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compares the port arcs of the block's Liberty models with the extracted block, corner by corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    """A brace-level reader of Liberty: groups, simple and complex attributes."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S).replace("\\\n", " ")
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


def model_ports(library):
    """The single cell's pins with direction and the timing types of their arcs."""
    cells = [cell for lib in library.find("library") for cell in lib.find("cell")]
    if len(cells) != 1:
        raise ValueError(f"expected one cell, found {len(cells)}")
    cell = cells[0]
    widths = {}
    for lib in library.find("library"):
        for kind in lib.find("type"):
            widths[kind.args[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
    ports, buses = {}, {}
    groups = [(pin, None) for pin in cell.find("pin")]
    for bus in cell.find("bus"):
        buses[bus.args[0]] = (bus.attributes["direction"], widths[bus.attributes["bus_type"]])
        groups += [(pin, bus) for pin in bus.find("pin")]
    for pin, bus in groups:
        direction = pin.attributes.get("direction") or bus.attributes["direction"]
        arcs = [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
                for timing in pin.find("timing")]
        ports[pin.args[0]] = (direction, arcs)
    return cell.args[0], ports, buses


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
            if len(fields) != 6 or fields[1] not in ("input", "output"):
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            rows[fields[0]] = (fields[1], [None if value == "-" else float(value) for value in fields[2:]])
    return rows


FIGURES = {
    "input": [("setup rise", lambda slack, period: period - slack), ("setup fall", lambda slack, period: period - slack),
              ("hold rise", lambda slack, period: -slack), ("hold fall", lambda slack, period: -slack)],
    "output": [("late rise", lambda slack, period: period - slack), ("late fall", lambda slack, period: period - slack),
               ("early rise", lambda slack, period: slack), ("early fall", lambda slack, period: slack)],
}
ARC_TYPES = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"}}


def compare(corner, block, model, ports, period, limit, report):
    """Rows of the corner's table and its faults."""
    faults = []
    rows = []
    for name, (direction, arcs) in sorted(ports.items()):
        kinds = {kind for related, kind in arcs if related == "clk"}
        if name == "clk":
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
            rows.append((corner, name, label, block_value, model_value, difference))
            if abs(difference) > limit:
                faults.append(f"{name} {label}: model {model_value:.1f} ps, block {block_value:.1f} ps")
    for name in block:
        if name not in ports and any(value is not None for value in block[name][1]):
            faults.append(f"{name}: timed in the block, not a pin of the model")
    with open(report, "w") as stream:
        stream.write("corner port arc block_ps model_ps difference_ps\n")
        for row in rows:
            stream.write("{} {} {} {:.2f} {:.2f} {:.2f}\n".format(row[0], row[1], row[2].replace(" ", "_"), *row[3:]))
    return rows, faults


def bus_of(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def check_ports(args):
    sta = shutil.which("sta")
    os.makedirs(args.out, exist_ok=True)
    faults = []
    if sta is None:
        print("cannot run: sta is not on the path")
        print("FAIL")
        return 1
    for path in (args.netlist, args.spef, args.sdc):
        if not os.path.isfile(path):
            faults.append(f"cannot read {path}")

    corners = {}
    jobs = []
    for entry in args.corner:
        if len(entry) < 3:
            faults.append(f"corner {entry[0]}: a model and the block's Liberty files are needed")
            continue
        name, model, libs = entry[0], entry[1], entry[2:]
        try:
            cell, ports, buses = model_ports(parse_liberty(model))
        except (OSError, ValueError, KeyError, IndexError) as error:
            faults.append(f"corner {name}: cannot read {model}: {error}")
            continue
        if cell != args.top:
            faults.append(f"corner {name}: the model's cell is {cell}, not {args.top}")
            continue
        wrapper = os.path.join(args.out, f"model_{name}.v")
        write_wrapper(wrapper, cell, ports, buses)
        corners[name] = ports
        common = ["-period", args.period, "-slew", args.slew, "-load", args.load]
        block_args = ["-lib", tcl_list(libs), "-netlist", args.netlist, "-top", args.top, "-spef", args.spef,
                      "-sdc", args.sdc, "-out", os.path.join(args.out, f"block_{name}.txt")] + common
        model_args = ["-lib", tcl_list([model]), "-netlist", wrapper, "-top", f"{cell}_model",
                      "-derate", tcl_list(args.derate),
                      "-out", os.path.join(args.out, f"model_{name}.txt")] + common
        for side, side_args in (("block", block_args), ("model", model_args)):
            jobs.append({"corner": name, "side": side, "args": tcl_list(side_args), "sta": sta,
                         "script": os.path.join(HERE, "model_check.tcl"), "variable": "MODEL_CHECK_ARGS",
                         "table": os.path.join(args.out, f"{side}_{name}.txt"),
                         "log": os.path.join(args.out, f"{side}_{name}.log"), "timeout": args.timeout})

    tables = {}
    for job, ok in run_jobs(jobs, args.threads):
        if not ok:
            faults.append(f"corner {job['corner']}: the {job['side']} session failed, see {job['log']}")
            continue
        try:
            tables[(job["corner"], job["side"])] = read_table(job["table"])
        except ValueError as error:
            faults.append(str(error))

    print(f"input slew {args.slew:g} ps, output load {args.load:g} fF, limit {args.limit:g} ps")
    print(f"{'corner':6}  {'ports':20}  {'arc':10}  {'arcs':>5}  {'block ps':>17}  {'model ps':>17}  {'worst diff':>10}")
    for name, ports in corners.items():
        if (name, "block") not in tables or (name, "model") not in tables:
            continue
        rows, corner_faults = compare(name, tables[(name, "block")], tables[(name, "model")], ports, args.period,
                                      args.limit, os.path.join(args.out, f"compare_{name}.txt"))
        faults += [f"corner {name}: {fault}" for fault in corner_faults]
        if not rows:
            faults.append(f"corner {name}: no arc compared")
        groups = {}
        for row in rows:
            groups.setdefault((bus_of(row[1]), row[2]), []).append(row)
        for (bus, label), members in groups.items():
            worst = max(members, key=lambda row: abs(row[5]))
            block_range = f"{min(r[3] for r in members):.1f}..{max(r[3] for r in members):.1f}"
            model_range = f"{min(r[4] for r in members):.1f}..{max(r[4] for r in members):.1f}"
            print(f"{name:6}  {bus:20}  {label:10}  {len(members):5}  {block_range:>17}  {model_range:>17}  {worst[5]:+10.2f}")
        print(f"{name:6}  {'all':20}  {'':10}  {len(rows):5}  worst difference "
              f"{max((abs(row[5]) for row in rows), default=0.0):.2f} ps")
    return verdict(faults, len(corners) == len(args.corner))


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
            cell, ports, buses = model_ports(parse_liberty(model))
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
    ports.add_argument("--sdc", required=True, help="the SDC that the models were written from")
    ports.add_argument("--top", default="crfd")
    ports.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME MODEL", "LIB"),
                       help="a corner, its model and the block's Liberty files; repeat for each corner")
    ports.add_argument("--load", type=float, default=4.0, help="load on every output in fF")
    ports.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")

    pair = commands.add_parser("abutment", help="two abutted copies of each model, timed across the chain")
    pair.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "MODEL"))
    pair.add_argument("--uncertainty", nargs=2, type=float, default=[30.0, 10.0], metavar=("SETUP", "HOLD"))

    for command in (ports, pair):
        command.add_argument("--period", type=float, default=1000.0, help="clock period in ps")
        command.add_argument("--derate", nargs=2, type=float, default=[0.95, 1.05], metavar=("EARLY", "LATE"),
                             help="the chip's derate on the model's delay arcs")
        command.add_argument("--slew", type=float, default=20.0, help="transition at every input in ps")
        command.add_argument("--out", required=True, help="folder for logs and tables")
        command.add_argument("--threads", type=int, default=8, help="threads in all")
        command.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()
    return check_ports(args) if args.command == "ports" else check_abutment(args)


if __name__ == "__main__":
    sys.exit(main())

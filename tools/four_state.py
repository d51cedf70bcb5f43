#!/usr/bin/env python3
"""Four-state reset check of the RTL and of a gate-level netlist in poppy."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

FLAVOURS = ("L", "SL", "R")
KIT_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def blocks(text, keyword):
    ending = "end" + keyword
    return re.findall(r"^\s*" + keyword + r"\s+(\w+)\b.*?^\s*" + ending + r"\b", text, flags=re.S | re.M), \
        re.findall(r"(^\s*" + keyword + r"\s+\w+\b.*?^\s*" + ending + r"\b)", text, flags=re.S | re.M)


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as stream:
            names |= set(re.findall(r"^\s*module\s+(\w+)", stream.read(), flags=re.M))
    return names


def cell_library(netlist, cells_dir, skip, out):
    """One file of kit cell models for every flavour the netlist uses, each primitive once."""
    with open(netlist) as stream:
        used = set(re.findall(r"\b(\w+_ASAP7_75t_(?:SL|L|R|SRAM))\b", stream.read()))
    flavours = sorted({name.rsplit("_", 1)[1] for name in used})
    primitives = {}
    modules = {}
    for family in KIT_FILES:
        found = sorted(glob.glob(os.path.join(cells_dir, f"asap7sc7p5t_{family}_RVT_*.v")))
        if not found:
            raise SystemExit(f"no {family} cell models in {cells_dir}")
        with open(found[-1]) as stream:
            text = stream.read()
        for name, body in zip(*blocks(text, "primitive")):
            primitives.setdefault(name, body)
        for name, body in zip(*blocks(text, "module")):
            modules.setdefault(name, body)
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    made = set()
    for flavour in flavours:
        for name, body in modules.items():
            renamed = name[:-1] + flavour if name.endswith("_R") else name
            if renamed in skip or renamed not in used:
                continue
            lines.append(body.replace(name, renamed, 1))
            made.add(renamed)
    for name in sorted(used - made - skip):
        if re.match(r"^(TAPCELL|FILLER|DECAP)", name):
            lines.append(f"module {name}; endmodule")
            made.add(name)
    lines.append("`endcelldefine")
    missing = sorted(used - made - skip)
    if missing:
        raise SystemExit(f"no model for {', '.join(missing[:6])}")
    path = os.path.join(out, "cells.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def simulate(name, files, options, out, seed, threads, timeout):
    listing = os.path.join(out, f"{name}.f")
    with open(listing, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = ["poppy", "sim", *options, "-f", listing, "--top", "four_state_tb", "--seed", str(seed),
               "--threads", str(threads), "--build-threads", str(threads)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode(errors="replace") + "\ntimed out", 124
    with open(os.path.join(out, f"{name}.log"), "w") as stream:
        stream.write(" ".join(command) + "\n" + output)
    summary = re.search(r"four-state: (\d+) cycles checked, (\d+) with an unknown control output, (\d+) of 5 beats "
                        r"taken, (\d+) chain beats out, unknown at start (\d)", output)
    passed = code == 0 and "four-state: PASS" in output and summary is not None
    return passed, code, summary.groups() if summary else None, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the four-state testbench")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files of the level's top")
    parser.add_argument("--netlist", nargs="*", default=[], help="synthesized or final netlists")
    parser.add_argument("--model", nargs="*", default=[], help="own models of the clock gate and the bank")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the bench, such as the top that it instantiates")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if shutil.which("poppy") is None:
        print("poppy is not on PATH")
        print("FAIL")
        return 1
    if not args.rtl and not args.netlist:
        print("nothing to simulate: give --rtl or --netlist")
        print("FAIL")
        return 1

    defines = [f"-D{define}" for define in args.define]
    runs = []
    if args.rtl:
        runs.append(("rtl", [*args.model, *args.rtl, args.bench], defines))
    own = module_names(args.model)
    for index, netlist in enumerate(args.netlist):
        work = os.path.join(args.out, f"netlist_{index}")
        os.makedirs(work, exist_ok=True)
        try:
            cells = cell_library(netlist, args.cells, own, work)
        except (OSError, SystemExit) as error:
            print(f"{netlist}: {error}")
            print("FAIL")
            return 1
        runs.append((f"netlist_{index}", [cells, *args.model, netlist, args.bench], [*defines, "-nospecify"]))

    failed = False
    print(f"{'run':12} {'x at start':>10} {'cycles':>7} {'unknown':>8} {'beats in':>8} {'beats out':>9} {'exit':>5}  "
          "verdict  source")
    for (name, files, options), source in zip(runs, (["rtl"] if args.rtl else []) + args.netlist):
        passed, code, summary, output = simulate(name, files, options, args.out, args.seed, args.threads, args.timeout)
        cycles, unknown, beats, chain_beats, start = summary if summary else ("-", "-", "-", "-", "-")
        failed = failed or not passed
        print(f"{name:12} {'yes' if start == '1' else ('no' if start == '0' else '-'):>10} {cycles:>7} {unknown:>8} {beats:>8} {chain_beats:>9} {code:5d}  {'ok' if passed else 'FAIL':7}  "
              f"{source}")
        if not passed:
            shown = [line for line in output.splitlines() if "ERROR" in line or "rror" in line][:5]
            for line in shown:
                print(f"  {line.strip()[:160]}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

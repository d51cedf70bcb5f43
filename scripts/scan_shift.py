#!/usr/bin/env python3
"""Scan shift simulation of every chain of a flat netlist in Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys

from lefdef import ReadError, open_text, read_lefs
from netlist import ChainTracer, Netlist

PERIOD = 10
RISE = 5
FALL = 10
DRIVE = 6
SAMPLE = 4


def falling_edge(master):
    return re.match(r"^SDFL", master) is not None


def sample_latency(masters):
    """Cycles from driving scan_in to seeing the bit at scan_out, on the testbench's own schedule."""
    time = DRIVE
    for master in masters:
        phase = FALL if falling_edge(master) else RISE
        time = (time - phase) // PERIOD * PERIOD + PERIOD + phase
    cycle = 0
    while cycle * PERIOD + SAMPLE <= time:
        cycle += 1
    return cycle


def read_flow_chains(path):
    """Chains as the flow reports them: a 'chain N length L ...' line, then one instance a line."""
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^chain\s+(\d+)\s+length\s+(\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(2)), "flops": []}
            elif line.strip() and current is not None and line[0].isspace():
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                raise ReadError(f"{path}: cannot read '{line.strip()[:60]}'")
    return chains


def module_names(path):
    with open_text(path) as stream:
        return set(re.findall(r"^\s*module\s+(\\?\S+?)\s*[(#;]", stream.read(), flags=re.M))


def cell_models(liberty, skip, work):
    """Verilog of the Liberty cells, made by the open synthesis tool, without the cells given their own model."""
    plain = []
    for index, path in enumerate(liberty):
        if path.endswith(".gz"):
            target = os.path.join(work, f"liberty_{index}.lib")
            with open_text(path) as source, open(target, "w") as copy:
                copy.write(source.read())
            plain.append(target)
        else:
            plain.append(path)
    output = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in plain)
    if skip:
        script += " delete " + " ".join(skip) + ";"
    script += f" write_verilog -noattr {output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ReadError("cell models: " + (result.stderr or result.stdout).strip()[-400:])
    return output


def testbench(path, netlist, chains, cycles, seed):
    buses = {}
    for port, direction in netlist.ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;",
             f"  localparam int CHAINS = {count};",
             f"  localparam int CYCLES = {cycles};",
             "  logic clk = 1'b0;",
             f"  logic [{count - 1}:0] scan_in = '0;",
             f"  wire [{count - 1}:0] scan_out;",
             "  bit sent [CHAINS][CYCLES];",
             "  int latency [CHAINS];",
             "  bit invert [CHAINS];",
             "  int errors [CHAINS];",
             "  int first_error [CHAINS];",
             "  bit [31:0] state [CHAINS];"]
    connections = []
    for base, entry in sorted(buses.items()):
        if base in ("clk", "scan_in", "scan_out"):
            connections.append(f".{base}({base})")
        elif base == "scan_en" or base == "rst_n":
            connections.append(f".{base}(1'b1)")
        elif entry["direction"] == "INPUT":
            connections.append(f".{base}('0)")
    lines.append(f"  {netlist.top} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    for chain in chains:
        # an untraced chain is driven but never compared
        latency = chain["latency"] if chain["error"] is None and chain["flops"] else cycles
        lines.append(f"    latency[{chain['index']}] = {latency};")
        lines.append(f"    invert[{chain['index']}] = 1'b{chain['inversions'] % 2};")
        lines.append(f"    state[{chain['index']}] = 32'h{(0x9E3779B1 * (chain['index'] + 1) + seed) & 0xFFFFFFFF:08x};")
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "      if (state[chain] == 0) state[chain] = 1;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      #{SAMPLE};",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= latency[chain]) begin",
        "          if (scan_out[chain] !== (sent[chain][cycle - latency[chain]] ^ invert[chain])) begin",
        "            errors[chain]++;",
        "            if (first_error[chain] < 0) first_error[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        f"      #{RISE - SAMPLE} clk = 1'b1;",
        f"      #{DRIVE - RISE};",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};",
        "        sent[chain][cycle] = state[chain][0];",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        f"      #{FALL - DRIVE} clk = 1'b0;",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (latency[chain] < CYCLES)",
        "        $display(\"chain %0d compared %0d errors %0d first %0d\", chain, CYCLES - latency[chain],",
        "                 errors[chain], first_error[chain]);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilog", required=True, help="flat gate-level netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells, for their models")
    parser.add_argument("--model", nargs="*", default=[], help="own models, such as the clock gate and the bank")
    parser.add_argument("--chain-report", help="the flow's chain order report, compared with the traced chains")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def give_up(message):
        print(message)
        print("FAIL")
        return 1

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            return give_up(f"{tool} is not on PATH")

    # chains from the netlist
    try:
        lef = read_lefs(args.lef)
        netlist = Netlist.from_verilog(args.verilog)
        tracer = ChainTracer(netlist, lef)
        chains = [tracer.trace(index) for index in range(args.chains)]
        flow_chains = read_flow_chains(args.chain_report) if args.chain_report else None
    except (OSError, ReadError, ValueError) as error:
        return give_up(f"cannot read the inputs: {error}")

    failed = False
    for chain in chains:
        chain["masters"] = [netlist.instances[flop] for flop in chain["flops"]]
        chain["latency"] = sample_latency(chain["masters"])
        chain["falling"] = sum(falling_edge(master) for master in chain["masters"])
        chain["order"] = "not given"
        if flow_chains is not None:
            reported = flow_chains.get(chain["index"])
            if reported is None:
                chain["order"] = "missing"
            elif reported["flops"] == chain["flops"] and reported["length"] == len(chain["flops"]):
                chain["order"] = "same"
            else:
                mismatch = next((at for at, (a, b) in enumerate(zip(reported["flops"], chain["flops"])) if a != b),
                                min(len(reported["flops"]), len(chain["flops"])))
                chain["order"] = f"differs at {mismatch}"
                failed = True
        if chain["error"] or not chain["flops"]:
            failed = True
    on_chains = {flop for chain in chains for flop in chain["flops"]}
    off_chains = [flop for flop in tracer.scan_flops() if flop not in on_chains]

    # simulation of the traced chains
    traced = [chain for chain in chains if chain["error"] is None and chain["flops"]]
    results = {}
    if traced:
        try:
            own = set()
            for path in args.model:
                own |= module_names(path)
            models = cell_models(args.liberty, sorted(own), args.out)
            known = module_names(models) | own
            empty = []
            for master in sorted(set(netlist.instances.values())):
                if master in known:
                    continue
                macro = lef.macros.get(master)
                if macro is not None and not macro.signal_pins("INPUT") and not macro.signal_pins("OUTPUT"):
                    empty.append(f"module {master}; endmodule")
                else:
                    raise ReadError(f"no model for {master}")
            empty_path = os.path.join(args.out, "empty_cells.v")
            with open(empty_path, "w") as stream:
                stream.write("\n".join(empty) + "\n")
        except (OSError, ReadError) as error:
            return give_up(f"cannot make the models: {error}")

        cycles = max(chain["latency"] for chain in traced) * 2 + 64
        bench = os.path.join(args.out, "scan_shift_tb.sv")
        testbench(bench, netlist, chains, cycles, args.seed)
        build = os.path.join(args.out, "obj_dir")
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--x-assign", "unique", "--x-initial", "unique", "-O1", "--Mdir", build, "-o", "scan_shift",
                   bench, args.verilog, models, empty_path, *args.model]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            log = " ".join(command) + "\n" + result.stdout + result.stderr
            if result.returncode == 0:
                run = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                                      f"+verilator+seed+{args.seed}"], capture_output=True, text=True,
                                     timeout=args.timeout)
                log += run.stdout + run.stderr
                for line in run.stdout.splitlines():
                    match = re.match(r"^chain (\d+) compared (\d+) errors (\d+) first (-?\d+)", line)
                    if match:
                        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            with open(os.path.join(args.out, "scan_shift.log"), "w") as stream:
                stream.write(log)
            if result.returncode != 0:
                print(f"the simulator build failed, see {os.path.join(args.out, 'scan_shift.log')}")
                failed = True
        except subprocess.TimeoutExpired:
            print("the simulation timed out")
            failed = True

    print(f"{'chain':>5} {'length':>7} {'falling':>7} {'inversions':>10} {'latency':>7} {'compared':>8} "
          f"{'errors':>6} {'order file':>12}  verdict")
    for chain in chains:
        compared, errors, first = results.get(chain["index"], (0, None, None))
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        elif not chain["flops"]:
            problems.append("no flops")
        if chain["index"] not in results:
            if not problems:
                problems.append("not simulated")
        elif errors:
            problems.append(f"{errors} wrong bits, first in cycle {first}")
        if chain["order"].startswith(("differs", "missing")):
            problems.append(f"order file {chain['order']}")
        failed = failed or bool(problems)
        print(f"{chain['index']:5d} {len(chain['flops']):7d} {chain['falling']:7d} {chain['inversions']:10d} "
              f"{chain['latency']:7d} {compared:8d} {'-' if errors is None else errors:>6} {chain['order']:>12}  "
              + ("ok" if not problems else "FAIL: " + "; ".join(problems)))
    if off_chains:
        print(f"scan flops on no chain: {len(off_chains)} ({', '.join(off_chains[:3])})")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

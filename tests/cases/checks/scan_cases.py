#!/usr/bin/env python3
"""Small scan-stitched netlists for scripts/scan_shift.py: one that shifts, and faults that each break one chain."""

import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "scan_shift.py")

CLOCK_GATE = """module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

LENGTHS = [9, 10, 11, 10, 9, 10, 12, 10]


def chains_plan(fault):
    plan = []
    for chain, length in enumerate(LENGTHS):
        flops = []
        for bit in range(length):
            master = "SDFLx1_ASAP7_75t_L" if chain in (1, 6) and bit < 3 else "SDFHx1_ASAP7_75t_L"
            flops.append((f"u_core.chain{chain}_bit{bit}", master))
        plan.append(flops)
    return plan


def netlist(fault):
    plan = chains_plan(fault)
    lines = ["module crfd (clk, rst_n, scan_en, scan_in, scan_out, score_tvalid);",
             "  input clk, rst_n, scan_en, score_tvalid;",
             "  input [7:0] scan_in;",
             "  output [7:0] scan_out;",
             "  wire gated;",
             "  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(rst_n), .SE(scan_en), .GCLK(gated));"]
    report = []
    for chain, flops in enumerate(plan):
        previous = f"scan_in[{chain}]"
        for bit, (name, master) in enumerate(flops):
            scan_input = previous
            if chain == 2 and bit == 4:
                lines.append(f"  BUFx2_ASAP7_75t_L \\u_core.chain2_buffer  (.A({previous}), .Y(chain2_buffered));")
                scan_input = "chain2_buffered"
            if chain == 5 and bit == 7:
                lines.append(f"  INVx2_ASAP7_75t_L \\u_core.chain5_inverter  (.A({previous}), .Y(chain5_inverted));")
                scan_input = "chain5_inverted"
            if fault == "tied_scan_input" and chain == 3 and bit == 5:
                scan_input = "1'b0"
            enable = "scan_en"
            if fault == "stuck_enable" and chain == 4 and bit == 2:
                enable = "1'b0"
            clock = "gated" if bit % 2 else "clk"
            output = f"q_{chain}_{bit}"
            data = "score_tvalid"
            lines.append(f"  {master} \\{name}  (.CLK({clock}), .D({data}), .SE({enable}), .SI({scan_input}), "
                         f".QN({output}));")
            previous = output
        if fault == "crossed_outputs" and chain in (0, 7):
            lines.append(f"  assign scan_out[{7 - chain}] = {previous};")
        else:
            lines.append(f"  assign scan_out[{chain}] = {previous};")
        report.append(f"chain {chain} length {len(flops)} inversions {len(flops)} scan_in[{chain}] to scan_out[{chain}]")
        order = [name for name, _ in flops]
        if fault == "report_order" and chain == 6:
            order[2], order[3] = order[3], order[2]
        report += [f"  {name}" for name in order]
    lines.append("endmodule")
    return "\n".join(lines) + "\n", "\n".join(report) + "\n"


CASES = {
    "good": None,
    "tied_scan_input": ["3 "],
    "stuck_enable": ["4 "],
    "crossed_outputs": ["0 ", "7 "],
    "report_order": ["6 "],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    lefs = [f"{args.platform}/lef/asap7_tech_1x_201209.lef", f"{args.platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
    liberty = sorted(path for path in glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*")
               if "FAKE" not in path)
    failures = 0
    for name, expected in CASES.items():
        case_dir = os.path.abspath(os.path.join(args.out, name))
        os.makedirs(case_dir, exist_ok=True)
        text, report = netlist(name)
        with open(os.path.join(case_dir, "crfd.v"), "w") as stream:
            stream.write(text)
        with open(os.path.join(case_dir, "scan_chains.txt"), "w") as stream:
            stream.write(report)
        with open(os.path.join(case_dir, "clock_gate.sv"), "w") as stream:
            stream.write(CLOCK_GATE)
        command = [sys.executable, CHECK, "--verilog", f"{case_dir}/crfd.v", "--lef", *lefs, "--liberty", *liberty,
                   "--model", f"{case_dir}/clock_gate.sv", "--chain-report", f"{case_dir}/scan_chains.txt",
                   "--out", f"{case_dir}/work", "--threads", "4"]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(case_dir, "check.log"), "w") as stream:
            stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        failed_chains = [line.split()[0] for line in lines if "FAIL:" in line]
        if expected is None:
            ok = result.returncode == 0 and lines[-1:] == ["PASS"]
        else:
            ok = result.returncode != 0 and lines[-1:] == ["FAIL"] and \
                sorted(failed_chains) == sorted(item.strip() for item in expected)
        failures += not ok
        print(f"{name:16} exit {result.returncode}  {'as expected' if ok else 'UNEXPECTED'}  "
              f"failed chains: {', '.join(failed_chains) or '-'}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

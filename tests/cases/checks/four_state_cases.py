#!/usr/bin/env python3
"""Small stand-ins of crfd for tools/four_state.py: one leaves reset clean, the others keep a control output unknown."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")

PORTS = """module crfd (
  input  logic         clk, rst_n, scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [639:0] score_tdata,
  input  logic         score_tvalid, score_tlast, score_tuser, score_tid,
  output logic         score_tready,
  input  logic [63:0]  chain_in_data,
  input  logic         chain_in_valid,
  output logic [3:0]   chain_in_credit,
  output logic [63:0]  chain_out_data,
  output logic         chain_out_valid,
  input  logic [3:0]   chain_out_credit
);
"""

RTL = PORTS + """  logic rst, ready_q, valid_q;
  logic [3:0] credit_q;
  always_ff @(posedge clk) begin
    rst <= !rst_n;
    ready_q <= rst ? 1'b0 : 1'b1;
    CREDIT
    valid_q <= rst ? 1'b0 : score_tvalid & score_tuser & score_tdata[25];
  end
  assign score_tready = ready_q;
  assign chain_in_credit = credit_q;
  VALID
  assign chain_out_data = '0;
  assign scan_out = '0;
endmodule
"""

# the credit register holds its own value through reset
NETLIST = """module crfd (clk, rst_n, scan_en, scan_in, scan_out, score_tdata, score_tvalid, score_tlast, score_tuser,
  score_tid, score_tready, chain_in_data, chain_in_valid, chain_in_credit, chain_out_data, chain_out_valid,
  chain_out_credit);
  input clk, rst_n, scan_en, score_tvalid, score_tlast, score_tuser, score_tid, chain_in_valid;
  input [7:0] scan_in;
  input [639:0] score_tdata;
  input [63:0] chain_in_data;
  input [3:0] chain_out_credit;
  output score_tready, chain_out_valid;
  output [7:0] scan_out;
  output [3:0] chain_in_credit;
  output [63:0] chain_out_data;
  wire rst, running, ready_qn, valid_qn, credit_qn, valid_d;
  DFFHQNx1_ASAP7_75t_L rst_reg (.CLK(clk), .D(rst_n), .QN(rst));
  INVx1_ASAP7_75t_L run_next (.A(rst), .Y(running));
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(running), .QN(ready_qn));
  INVx1_ASAP7_75t_L ready_out (.A(ready_qn), .Y(score_tready));
  AND3x1_ASAP7_75t_L valid_next (.A(score_tvalid), .B(score_tuser), .C(running), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(valid_d), .QN(valid_qn));
  INVx1_ASAP7_75t_L valid_out (.A(valid_qn), .Y(chain_out_valid));
  DFFHQNx1_ASAP7_75t_L credit_reg (.CLK(clk), .D(credit_qn), .QN(credit_qn));
  assign chain_in_credit = {credit_qn, 3'b000};
  assign chain_out_data = 64'b0;
  assign scan_out = 8'b0;
endmodule
"""

CASES = {
    "good_rtl": ("rtl", "credit_q <= rst ? 4'd0 : 4'd8;", "assign chain_out_valid = valid_q;", True),
    "unreset_credit": ("rtl", "credit_q <= credit_q;", "assign chain_out_valid = valid_q;", False),
    "floating_valid": ("rtl", "credit_q <= rst ? 4'd0 : 4'd8;", "", False),
    "unreset_netlist": ("netlist", None, None, False),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = 0
    for name, (kind, credit, valid, passes) in CASES.items():
        case_dir = os.path.abspath(os.path.join(args.out, name))
        os.makedirs(case_dir, exist_ok=True)
        source = os.path.join(case_dir, "crfd.sv" if kind == "rtl" else "crfd.v")
        with open(source, "w") as stream:
            stream.write(RTL.replace("CREDIT", credit).replace("VALID", valid) if kind == "rtl" else NETLIST)
        command = [sys.executable, os.path.join(ROOT, "tools", "four_state.py"),
                   "--bench", os.path.join(ROOT, "tb", "four_state_tb.sv"),
                   "--rtl" if kind == "rtl" else "--netlist", source, "--out", os.path.join(case_dir, "work")]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(case_dir, "check.log"), "w") as stream:
            stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        ok = (result.returncode == 0 and lines[-1:] == ["PASS"]) if passes else \
            (result.returncode != 0 and lines[-1:] == ["FAIL"])
        failures += not ok
        row = next((line for line in lines if line.startswith(("rtl ", "netlist_0"))), "no result row")
        print(f"{name:16} exit {result.returncode}  {'as expected' if ok else 'UNEXPECTED'}  {row}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

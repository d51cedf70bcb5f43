#!/usr/bin/env python3
"""Small placed layouts with hand-built clock trees for scripts/clock_report.py."""

import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "clock_report.py")

CASES = {
    "good": {"trunk": 12, "east_extra": 0, "inner_extra": 0, "expected": None},
    "east_skewed": {"trunk": 12, "east_extra": 6, "inner_extra": 0,
                    "expected": ["all registers", "west and east chain"]},
    "inner_skewed": {"trunk": 12, "east_extra": 0, "inner_extra": 6, "expected": ["all registers"]},
    "short_trunk": {"trunk": 4, "east_extra": 0, "inner_extra": 0, "expected": ["port registers"]},
    "posterior_gate": {"trunk": 12, "east_extra": 0, "inner_extra": 0, "gate": "\\u_crfd.u_posterior.u_gate ",
                       "expected": ["gates on port leaves"]},
}

SDC = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
# scan_en is constant in each mode
set_case_analysis {scan} [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk 100 [get_ports {{score_tvalid chain_in_valid chain_out_credit[0]}}]
set_output_delay -clock clk 100 [get_ports {{score_tready chain_in_credit[0] chain_out_valid}}]
"""


def netlist(trunk, east_extra, inner_extra, gate="u_gate"):
    lines = ["module crfd (clk, scan_en, score_tvalid, score_tready, chain_in_valid, chain_in_credit, chain_out_valid,",
             "  chain_out_credit);",
             "  input clk, scan_en, score_tvalid, chain_in_valid;",
             "  input [0:0] chain_out_credit;",
             "  output score_tready, chain_out_valid;",
             "  output [0:0] chain_in_credit;",
             "  wire [127:0] rd;"]
    previous = "clk"
    for index in range(trunk):
        lines.append(f"  BUFx4_ASAP7_75t_L trunk{index} (.A({previous}), .Y(trunk_{index}));")
        previous = f"trunk_{index}"
    root = previous
    east = root
    for index in range(east_extra):
        lines.append(f"  BUFx2_ASAP7_75t_L late{index} (.A({east}), .Y(late_{index}));")
        east = f"late_{index}"
    inner = root
    for index in range(inner_extra):
        lines.append(f"  BUFx2_ASAP7_75t_L inner{index} (.A({inner}), .Y(inner_{index}));")
        inner = f"inner_{index}"
    registers = [
        ("r_score_in", root, "score_tvalid", "q_score_in"),
        ("r_score_out", root, "q_score_in", "q_score_out"),
        ("r_west_in", root, "chain_in_valid", "q_west_in"),
        ("r_west_out", root, "q_west_in", "q_west_out"),
        ("r_east_in", east, "chain_out_credit[0]", "q_east_in"),
        ("r_east_out", east, "q_east_in", "q_east_out"),
        ("r_inner0", root, "q_score_out", "q_inner0"),
        ("r_inner1", inner, "q_inner0", "q_inner1"),
        ("r_ce", root, "q_inner1", "q_ce"),
        ("r_read", root, "rd[0]", "q_read"),
    ]
    scan_in = "q_inner1"
    for name, clock, data, output in registers:
        lines.append(f"  SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D({data}), .SE(scan_en), .SI({scan_in}), "
                     f".QN({output}));")
        scan_in = output
    lines += ["  INVx2_ASAP7_75t_L o_score (.A(q_score_out), .Y(score_tready));",
              "  INVx2_ASAP7_75t_L o_west (.A(q_west_out), .Y(chain_in_credit[0]));",
              "  INVx2_ASAP7_75t_L o_east (.A(q_east_out), .Y(chain_out_valid));",
              f"  ICGx2_ASAP7_75t_L {gate} (.CLK({root}), .ENA(q_inner0), .SE(scan_en), .GCLK(bank_clock));",
              "  fakeram_256x128 u_ram (.clk(bank_clock), .ce_in(q_ce), .we_in(q_read), .rd_out(rd));",
              "endmodule"]
    return "\n".join(lines) + "\n"


def build_script(platform, case_dir):
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
            f"{platform}/lef/fakeram_256x128.lef"]
    libs = corner_libs(platform, "SS")
    text = [f"read_lef {lef}" for lef in lefs]
    text += [f"read_liberty {lib}" for lib in libs]
    text += [f"read_verilog {case_dir}/crfd.v",
             "link_design crfd",
             "initialize_floorplan -die_area {0 0 60 100} -core_area {2.16 2.16 57.84 97.84} -site asap7sc7p5t",
             f"source {platform}/openRoad/make_tracks.tcl",
             "set bank [[ord::get_db_block] findInst u_ram]",
             "$bank setLocation 36000 10000",
             "$bank setOrient R0",
             "$bank setPlacementStatus FIRM",
             "place_pins -hor_layers M4 -ver_layers M5",
             "global_placement -skip_initial_place -density 0.3",
             "detailed_placement",
             f"source {platform}/setRC.tcl",
             f"estimate_parasitics -placement -spef_file {case_dir}/crfd.spef",
             f"write_def {case_dir}/crfd.def"]
    return "\n".join(text) + "\n"


def corner_libs(platform, corner):
    libs = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_LVT_{corner}_nldm_*.lib*"))
        if not found:
            raise SystemExit(f"no {family} Liberty for {corner}")
        libs.append(found[-1] if family != "SIMPLE" else found[0])
    return libs + [f"{platform}/lib/NLDM/fakeram_256x128.lib"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    failures = 0
    for name, case in CASES.items():
        case_dir = os.path.abspath(os.path.join(args.out, name))
        os.makedirs(case_dir, exist_ok=True)
        with open(os.path.join(case_dir, "crfd.v"), "w") as stream:
            stream.write(netlist(case["trunk"], case["east_extra"], case["inner_extra"], case.get("gate", "u_gate")))
        with open(os.path.join(case_dir, "build.tcl"), "w") as stream:
            stream.write(build_script(args.platform, case_dir))
        for mode, period, scan in (("func", 1000, 0), ("shift", 10000, 1)):
            with open(os.path.join(case_dir, f"{mode}.sdc"), "w") as stream:
                stream.write(SDC.format(period=period, scan=scan))
        build = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                os.path.join(case_dir, "build.tcl")], capture_output=True, text=True)
        with open(os.path.join(case_dir, "build.log"), "w") as stream:
            stream.write(build.stdout + build.stderr)
        if build.returncode != 0:
            print(f"{name}: the layout did not build, see {case_dir}/build.log")
            failures += 1
            continue
        command = [sys.executable, CHECK, "--def", f"{case_dir}/crfd.def", "--spef", f"{case_dir}/crfd.spef",
                   "--lef", f"{args.platform}/lef/asap7_tech_1x_201209.lef",
                   f"{args.platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{args.platform}/lef/fakeram_256x128.lef",
                   "--mode", "func", f"{case_dir}/func.sdc", "--mode", "shift", f"{case_dir}/shift.sdc",
                   "--out", f"{case_dir}/report", "--threads", "4"]
        for corner in ("SS", "FF", "TT"):
            command += ["--corner", corner, *corner_libs(args.platform, corner)]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(case_dir, "check.log"), "w") as stream:
            stream.write(" ".join(command) + "\n" + result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        failed_groups = sorted({line[:26].strip() for line in lines if line.rstrip().endswith("FAIL")
                                and line[:26].strip() and line.strip() != "FAIL"})
        if case["expected"] is None:
            ok = result.returncode == 0 and lines[-1:] == ["PASS"]
        else:
            ok = result.returncode != 0 and lines[-1:] == ["FAIL"] and \
                all(group in failed_groups for group in case["expected"])
        failures += not ok
        print(f"{name:12} exit {result.returncode}  {'as expected' if ok else 'UNEXPECTED'}  "
              f"failed: {', '.join(failed_groups) or '-'}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Netlists with a known SLVT share for scripts/vt_mix.py."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "vt_mix.py")

CASES = {
    "slvt_20": (20, "INVx2", True),
    "slvt_30": (30, "INVx2", False),
    "unknown_cell": (20, "NOSUCHx1", False),
}


def netlist(slvt, other):
    lines = ["module crfd (a, y);", "  input a;", "  output y;"]
    previous = "a"
    for index in range(100):
        flavour = "SL" if index < slvt else "L"
        master = other if index == 99 else "BUFx2"
        lines.append(f"  {master}_ASAP7_75t_{flavour} u_{index} (.A({previous}), .Y(n_{index}));")
        previous = f"n_{index}"
    lines += ["  TAPCELL_ASAP7_75t_L u_tap ();", f"  assign y = {previous};", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lef = f"{args.platform}/lef"
    failures = 0
    for name, (slvt, other, passes) in CASES.items():
        path = os.path.join(args.out, f"{name}.v")
        with open(path, "w") as stream:
            stream.write(netlist(slvt, other))
        command = [sys.executable, CHECK, "--verilog", path, "--lef", f"{lef}/asap7_tech_1x_201209.lef",
                   f"{lef}/asap7sc7p5t_28_L_1x_220121a.lef", f"{lef}/asap7sc7p5t_28_SL_1x_220121a.lef"]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        ok = (result.returncode == 0 and lines[-1:] == ["PASS"]) if passes else \
            (result.returncode != 0 and lines[-1:] == ["FAIL"])
        failures += not ok
        share = next((line for line in lines if line.startswith(("SLVT count", "masters in no LEF"))), "")
        print(f"{name:14} exit {result.returncode}  {'as expected' if ok else 'UNEXPECTED'}  {share}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

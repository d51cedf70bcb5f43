#!/usr/bin/env python3
"""Runs the ECO stage on a copy of the routed layout with constraints that it must refuse."""

import argparse
import os
import re
import shutil
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
RESULTS = os.path.join("results", "asap7", "crfd", "base")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-build", required=True, help="a flow build folder with a routed 5_3_fillcell.odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # a clock of 900 ps in mode func, which the layout of 1 ns cannot meet
    build = os.path.abspath(os.path.join(args.out, "flow"))
    constraints = os.path.abspath(os.path.join(args.out, "constraints"))
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(os.path.join(build, RESULTS))
    os.makedirs(constraints)
    for name in ("5_3_fillcell.odb", "5_route.sdc"):
        shutil.copy(os.path.join(args.flow_build, RESULTS, name), os.path.join(build, RESULTS, name))
    for mode in ("func", "shift", "flow"):
        with open(os.path.join(ROOT, "constraints", f"crfd_{mode}.sdc")) as stream:
            text = stream.read()
        if mode == "func":
            text, count = re.subn(r"-period 1000\b", "-period 900", text)
            if count != 1:
                raise SystemExit("crfd_func.sdc: no clock of 1000 ps to shorten")
        with open(os.path.join(constraints, f"crfd_{mode}.sdc"), "w") as stream:
            stream.write(text)

    command = ["make", "--no-print-directory", "-C", ROOT, f"FLOW_BUILD={build}", f"FLOW_THREADS={args.threads}",
               "flow-run", f"RUN_SCRIPT={ROOT}/flow/eco.tcl", "RUN_LOG_NAME_STEM=5_4_eco",
               f"BLOCK_SDC={constraints}/crfd_flow.sdc"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(args.out, "eco.log"), "w") as stream:
        stream.write(log)
    refused = result.returncode != 0 and "ECO failed: slack is negative in mode func" in log
    print(f"clock_900_ps  exit {result.returncode}  {'as expected' if refused else 'UNEXPECTED'}")
    print(f"{int(refused)} passed, {int(not refused)} failed")
    raise SystemExit(0 if refused else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Runs CI's equivalence of crfd against its frozen RTL on a copy of the RTL that changes the 8-lane design.

The check must end with a counterexample: no answer within its budget counts as a failure of this case too.
"""

import argparse
import json
import os
import shutil
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PATCH = os.path.join(ROOT, "tests", "cases", "checks", "release_chain_credit.patch")


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # patched copy of the RTL
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(out, "rtl"))
    with open(PATCH) as stream:
        subprocess.run(["patch", "-s", "-p1", "-d", out], stdin=stream, check=True)
    with open(os.path.join(ROOT, "designs", "crfd.json")) as stream:
        files = [os.path.join(out, "rtl", os.path.basename(name)) for name in json.load(stream)["files"]]

    # CI's flow and checks on the copy, in a build folder of its own
    command = ["make", "--no-print-directory", "-C", ROOT, "LEVEL=crfd", f"CI_BUILD={out}/ci",
               f"CI_THREADS={args.threads}", f"FLOW_THREADS={args.threads}", f"RTL_FILES={' '.join(files)}"]
    status, _ = run(command + ["ci-flow", "ci-layout-checks"], os.path.join(out, "flow.log"))
    if status != 0:
        print(f"chain_credit  the flow did not reach placement, see {out}/flow.log")
        print("0 passed, 1 failed")
        raise SystemExit(1)
    status, log = run(command + ["ci-equivalence"], os.path.join(out, "equivalence.log"))
    own = status == 0
    status, log = run(command + ["ci-release-equivalence"], os.path.join(out, "release.log"))
    verdicts = [line for line in log.splitlines() if "Verdict:" in line]
    refused = status != 0 and bool(verdicts) and "Verdict: NOT-EQUIVALENT" in verdicts[-1]
    print(f"chain_credit  netlist against its own RTL: exit {'0' if own else 'not 0'}  {'as expected' if own else 'UNEXPECTED'}")
    print(f"chain_credit  netlist against the frozen RTL: exit {status}  {'as expected' if refused else 'UNEXPECTED'}")
    passed = int(own) + int(refused)
    print(f"{passed} passed, {2 - passed} failed")
    raise SystemExit(0 if passed == 2 else 1)


if __name__ == "__main__":
    main()

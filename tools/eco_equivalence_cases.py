#!/usr/bin/env python3
"""Runs CI's equivalence of an ECO level's synthesized netlist against a patched RTL whose encoder differs.

The check must end with a counterexample: no answer within its budget counts as a failure of this case too.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PATCH = os.path.join(ROOT, "tests", "cases", "checks", "eco_discard_report.patch")


def run(command, log):
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, time.monotonic() - start


def verdict(log):
    lines = [line for line in log.splitlines() if "Verdict:" in line]
    return lines[-1].split("Verdict:", 1)[1].split(":", 1)[0].strip() if lines else "no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="crfd_eco1", choices=["crfd_eco1", "crfd16_eco1"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # the ECO's sources, and a copy of their RTL with the other encoder
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    status, _, _ = run(["make", "--no-print-directory", "-C", ROOT, f"LEVEL={args.level}", "eco-source"],
                       os.path.join(out, "source.log"))
    if status != 0:
        print(f"discard_report  the ECO's sources were not made, see {out}/source.log")
        print("0 passed, 2 failed")
        raise SystemExit(1)
    with open(os.path.join(ROOT, "designs", f"{args.level}.json")) as stream:
        files = json.load(stream)["files"]
    source = os.path.join(ROOT, os.path.dirname(files[0]))
    shutil.copytree(source, os.path.join(out, "rtl"))
    with open(PATCH) as stream:
        subprocess.run(["patch", "-s", "-p1", "-d", out], stdin=stream, check=True)
    changed = [os.path.join(out, "rtl", os.path.basename(name)) for name in files]

    # CI's check with the netlist synthesized here, first against the ECO's RTL, then against the copy
    command = ["make", "--no-print-directory", "-C", ROOT, f"LEVEL={args.level}", f"CI_BUILD={out}/ci",
               f"FLOW_BUILD={out}/flow", f"CI_THREADS={args.threads}", f"FLOW_THREADS={args.threads}"]
    status, log, seconds = run(command + ["ci-eco-equivalence"], os.path.join(out, "own.log"))
    own = status == 0 and verdict(log).startswith("EQUIVALENT")
    print(f"discard_report  netlist against the ECO's RTL: {verdict(log)}, {seconds:.0f} s  "
          f"{'as expected' if own else 'UNEXPECTED'}")

    status, log, seconds = run(command + ["ci-eco-equivalence", f"ECO_EQUIVALENCE_DIR={out}/ci/changed",
                                          f"ECO_EQUIVALENCE_RTL={' '.join(changed)}"],
                               os.path.join(out, "changed.log"))
    ports = sorted(set(re.findall(r"Found difference for PO: (\S+)", log)))
    refused = status != 0 and verdict(log).startswith("NOT-EQUIVALENT") and bool(ports)
    print(f"discard_report  netlist against the other encoder: {verdict(log)}, {seconds:.0f} s, "
          f"differs at {', '.join(ports) or 'no port'}  {'as expected' if refused else 'UNEXPECTED'}")

    passed = int(own) + int(refused)
    print(f"{passed} passed, {2 - passed} failed")
    raise SystemExit(0 if passed == 2 else 1)


if __name__ == "__main__":
    main()

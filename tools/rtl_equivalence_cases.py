#!/usr/bin/env python3
"""Runs CI's equivalence of the derivative's RTL with revision C's, at one revision setting and then with revision
C's RTL at its own revision, which must end with a counterexample.

No answer within the budget counts as a failure of the second case too.
"""

import argparse
import json
import os
import re
import subprocess
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LEVEL = "crfd16d"
REFERENCE = "crfd16c"


def run(command, log):
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, time.monotonic() - start


def verdicts(log):
    return [line.split("Verdict:", 1)[1].split(":", 1)[0].split("(")[0].strip()
            for line in log.splitlines() if "Verdict:" in line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(ROOT, "designs", f"{REFERENCE}.json")) as stream:
        revision = json.load(stream)["defines"]["CRFD_REVISION"]
    command = ["make", "--no-print-directory", "-C", ROOT, f"LEVEL={LEVEL}", f"CI_BUILD={out}/ci",
               f"CI_THREADS={args.threads}", "ci-rtl-equivalence"]

    # both RTLs at the derivative's revision: the netlist replaces each
    status, log, seconds = run(command, os.path.join(out, "same.log"))
    found = verdicts(log)
    same = status == 0 and found == ["EQUIVALENT", "EQUIVALENT"]
    print(f"same_revision   {', '.join(found) or 'no verdict'}, {seconds:.0f} s  {'as expected' if same else 'UNEXPECTED'}")

    # revision C's RTL at its own revision, which its status beats report
    status, log, seconds = run(command + [f"RTL_EQUIVALENCE_REVISION_REFERENCE={revision}"],
                               os.path.join(out, "other.log"))
    found = verdicts(log)
    ports = sorted(set(re.findall(r"Found difference for PO: (\S+)", log)))
    refused = status != 0 and found[-1:] == ["NOT-EQUIVALENT"] and bool(ports)
    print(f"other_revision  {', '.join(found) or 'no verdict'}, {seconds:.0f} s, differs at "
          f"{', '.join(ports) or 'no port'}  {'as expected' if refused else 'UNEXPECTED'}")

    passed = int(same) + int(refused)
    print(f"{passed} passed, {2 - passed} failed")
    raise SystemExit(0 if passed == 2 else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Runs make own-displaced of a level on its RTL and on a copy with the chain credit fault, which must fail."""

import argparse
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PATCH = os.path.join(HERE, "release_chain_credit.patch")


def run(level, files, out):
    command = ["make", "--no-print-directory", f"LEVEL={level}", "own-displaced", f"OWN_REPORTS={out}"]
    if files:
        command.append("RTL_FILES=" + " ".join(files))
    result = subprocess.run(command, capture_output=True, text=True)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="crfd16b", help="a level with displaced runs")
    parser.add_argument("--out", required=True, help="folder for the copies and the reports")
    args = parser.parse_args()

    with open(f"designs/{args.level}.json") as stream:
        files = json.load(stream)["files"]
    source = os.path.dirname(os.path.dirname(files[0]))
    copy = os.path.join(os.path.abspath(args.out), "chain_credit")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(copy, "rtl"))
    with open(PATCH) as stream:
        patch = stream.read().split("\n", 1)[1]
    applied = subprocess.run(["patch", "-p1", "-d", copy], input=patch, capture_output=True, text=True)
    if applied.returncode:
        print(f"cannot apply {PATCH}: {applied.stdout.strip()}")
        return 1
    broken = [os.path.join(copy, "rtl", os.path.basename(name)) for name in files]

    failed = 0
    for case, case_files, expected in (("good", None, 0), ("chain_credit", broken, 1)):
        status, last = run(args.level, case_files, os.path.join(os.path.abspath(args.out), case))
        verdict = "fails" if status else "passes"
        ok = (status != 0) == bool(expected)
        failed += not ok
        print(f"{case:14} {verdict:7} {'as expected' if ok else 'UNEXPECTED'}  {last}")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

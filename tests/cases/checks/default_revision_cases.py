#!/usr/bin/env python3
"""Runs make own-default-revision on the patched RTL and on a copy whose revision defaults to 1, which must fail."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def run(level, files, out):
    command = ["make", "--no-print-directory", f"LEVEL={level}", "own-default-revision", f"OWN_REPORTS={out}"]
    if files:
        command.append("RTL_FILES=" + " ".join(files))
    result = subprocess.run(command, capture_output=True, text=True)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="crfd16b_eco2", help="a level with a revision parameter")
    parser.add_argument("--out", required=True, help="folder for the copy and the reports")
    args = parser.parse_args()

    with open(f"designs/{args.level}.json") as stream:
        files = json.load(stream)["files"]
    source = os.path.dirname(os.path.dirname(files[0]))
    copy = os.path.join(os.path.abspath(args.out), "revision_one")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(copy, "rtl"))

    # the top's default revision set to 1, as if a later base revision had kept this layout's
    top = os.path.join(copy, "rtl", "crfd16.sv")
    with open(top) as stream:
        text = stream.read()
    changed, count = re.subn(r"parameter int REVISION = 0\b", "parameter int REVISION = 1", text)
    if count != 1:
        print(f"cannot find the default revision in {top}")
        return 1
    with open(top, "w") as stream:
        stream.write(changed)
    broken = [os.path.join(copy, "rtl", os.path.basename(name)) for name in files]

    failed = 0
    for case, case_files, expected in (("good", None, 0), ("revision_one", broken, 1)):
        status, last = run(args.level, case_files, os.path.join(os.path.abspath(args.out), case))
        verdict = "fails" if status else "passes"
        ok = (status != 0) == bool(expected)
        failed += not ok
        print(f"{case:14} {verdict:7} {'as expected' if ok else 'UNEXPECTED'}  {last}")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

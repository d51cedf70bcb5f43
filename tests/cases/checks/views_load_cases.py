#!/usr/bin/env python3
"""Hand-off views with one fault each for scripts/views_load.py, made from a folder of good views."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
CHECK = os.path.join(ROOT, "scripts", "views_load.py")
VIEWS = ["crfd.v", "crfd.spef", "crfd.sdc", "crfd.lef"]

# case: (changed view, sessions expected to fail); no session for a view that is missing
CASES = {
    "good": (None, set()),
    "signoff_sdc": ("crfd.sdc", {"block", "model"}),
    "port_unmatched": ("crfd.sdc", {"block", "model"}),
    "scan_out_unconstrained": ("crfd.sdc", {"block", "model"}),
    "model_missing": ("crfd_{corner}.lib", set()),
    "spef_bad_line": ("crfd.spef", {"block"}),
    "spef_unknown_net": ("crfd.spef", {"block"}),
    "lef_pin_missing": ("crfd.lef", {"model"}),
}


def write_case(name, views, corner, folder):
    changed = CASES[name][0]
    changed = changed.format(corner=corner) if changed else None
    os.makedirs(folder, exist_ok=True)
    for view in VIEWS + [f"crfd_{corner}.lib"]:
        target = os.path.join(folder, view)
        if os.path.lexists(target):
            os.remove(target)
        if view != changed:
            os.symlink(os.path.abspath(os.path.join(views, view)), target)
    source = os.path.join(views, changed) if changed else None
    target = os.path.join(folder, changed) if changed else None
    if name == "signoff_sdc":
        # the functional SDC of the sign-off, as the views carried it before
        shutil.copy(os.path.join(ROOT, "constraints", "crfd_func.sdc"), target)
    elif name == "port_unmatched":
        with open(source) as stream:
            text = stream.read()
        with open(target, "w") as stream:
            stream.write(text.replace("score_tvalid", "score_valid"))
    elif name == "scan_out_unconstrained":
        with open(source) as reader, open(target, "w") as writer:
            writer.writelines(line for line in reader if not line.startswith("set_output_delay") or "scan_out" not in line)
    elif name == "spef_bad_line":
        with open(source) as reader, open(target, "w") as writer:
            for line in reader:
                writer.write(line)
                if line.startswith("*L_UNIT"):
                    writer.write("*C_UNITS 1 FF\n")
    elif name == "spef_unknown_net":
        with open(source) as reader, open(target, "w") as writer:
            shutil.copyfileobj(reader, writer)
            writer.write("\n*D_NET u_nowhere/n_1 0.001\n*CONN\n*I u_nowhere/u_1:A I\n*CAP\n1 u_nowhere/u_1:A 0.001\n*END\n")
    elif name == "lef_pin_missing":
        with open(source) as stream:
            text = stream.read()
        with open(target, "w") as stream:
            stream.write(re.sub(r"\n  PIN score_tlast\n.*?\n  END score_tlast\n", "\n", text, flags=re.S))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of good views, as make views writes them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    lef = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef, name) for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
    libs = sorted(path for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for vt in ("LVT", "SLVT")
                  for path in glob.glob(os.path.join(args.platform, "lib", "NLDM",
                                                     f"asap7sc7p5t_{group}_{vt}_{args.corner}_nldm_2*.lib*")))
    libs.append(os.path.join(args.platform, "lib", "NLDM", "fakeram_256x128.lib"))

    failures = 0
    for name, (_, failing) in CASES.items():
        folder = os.path.join(args.out, name)
        write_case(name, args.views, args.corner, folder)
        command = [sys.executable, CHECK, "--views", folder, "--lef", *lefs, "--corner", args.corner, *libs,
                   "--out", os.path.join(folder, "load"), "--threads", str(args.threads)]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        with open(os.path.join(folder, "load.txt"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        failed = {fields[1] for fields in map(str.split, lines)
                  if len(fields) >= 5 and fields[0] == args.corner and fields[4].isdigit() and int(fields[4]) > 0}
        if name == "good":
            ok = result.returncode == 0 and lines[-1:] == ["PASS"]
        else:
            ok = result.returncode == 1 and lines[-1:] == ["FAIL"] and failed == failing
        failures += not ok
        first = next((line[len("fault: "):] for line in lines if line.startswith("fault: ")), "PASS")
        print(f"{name:23} exit {result.returncode}  {'as expected' if ok else 'UNEXPECTED'}  {first}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

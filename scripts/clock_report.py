#!/usr/bin/env python3
"""Runs clock_report.tcl for every mode and corner and gives one verdict."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = ("all registers", "port registers", "west and east chain")
ROW = re.compile(r"^(" + "|".join(GROUPS) + r")\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def run(job):
    environment = dict(os.environ, CLOCK_REPORT_ARGS=job["args"])
    command = [job["openroad"], "-no_init", "-no_splash", "-threads", str(job["threads"]), "-exit",
               os.path.join(HERE, "clock_report.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=job["timeout"])
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode(errors="replace") + "\ntimed out", 124
    with open(job["log"], "w") as stream:
        stream.write(output)
    return job, code, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="routed DEF")
    layout.add_argument("--odb", help="routed OpenROAD database")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEF files (with --def)")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"),
                        help="a corner and its Liberty files; repeat for each corner")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its SDC; repeat for each mode")
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--spef", help="extracted parasitics, used at every corner")
    parasitics.add_argument("--rcx", help="extraction rules, to extract in each session")
    parser.add_argument("--latency", nargs=2, type=float, default=[280.0, 350.0], metavar=("MIN", "MAX"),
                        help="insertion delay window at the port registers in ps")
    parser.add_argument("--latency-corners", nargs="+", default=["SS"],
                        help="corners at which the insertion delay window is judged")
    parser.add_argument("--flop-test-enable", nargs="+", default=[], metavar="MODE",
                        help="modes whose scan_en case analysis is moved to the scan flops' SE pins")
    parser.add_argument("--skew", type=float, default=80.0)
    parser.add_argument("--chain-spread", type=float, default=70.0)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True, help="folder for logs and arrival tables")
    parser.add_argument("--threads", type=int, default=4, help="threads in all")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    openroad = shutil.which("openroad")
    os.makedirs(args.out, exist_ok=True)
    if openroad is None:
        print("openroad is not on PATH")
        print("FAIL")
        return 1
    unknown = [corner for corner in args.latency_corners if corner not in [entry[0] for entry in args.corner]]
    if unknown:
        print(f"no Liberty files for the corners {', '.join(unknown)}")
        print("FAIL")
        return 1

    spef = args.spef
    if args.rcx:
        spef = os.path.join(args.out, "extracted.spef")
        options = ["-rcx", args.rcx, "-write_spef", spef, "-lef", tcl_list(args.lef)]
        options += ["-def", args.def_file] if args.def_file else ["-odb", args.odb]
        job = {"name": "extraction", "args": " ".join("{" + str(option) + "}" for option in options),
               "openroad": openroad, "threads": args.threads, "log": os.path.join(args.out, "extraction.log"),
               "timeout": args.timeout}
        _, code, output = run(job)
        if code != 0 or not os.path.exists(spef):
            print("\n".join(output.splitlines()[-5:]))
            print("extraction failed")
            print("FAIL")
            return 1

    jobs = []
    parallel = max(1, min(args.threads // 2, len(args.mode) * len(args.corner)))
    for mode, sdc in args.mode:
        for corner, *libs in args.corner:
            if not libs:
                print(f"corner {corner} has no Liberty files")
                print("FAIL")
                return 1
            name = f"{mode}_{corner}"
            options = ["-mode", mode, "-corner", corner, "-sdc", sdc, "-lib", tcl_list(libs),
                       "-lef", tcl_list(args.lef), "-clock", args.clock, "-skew", args.skew,
                       "-chain_spread", args.chain_spread, "-table", os.path.join(args.out, f"{name}.tsv")]
            options += ["-def", args.def_file] if args.def_file else ["-odb", args.odb]
            options += ["-spef", spef]
            if mode in args.flop_test_enable:
                options += ["-flop_test_enable", 1]
            if corner in args.latency_corners:
                options += ["-latency", f"{args.latency[0]} {args.latency[1]}"]
            text = " ".join("{" + str(option) + "}" for option in options)
            jobs.append({"name": name, "corner": corner, "args": text, "openroad": openroad,
                         "threads": max(1, args.threads // parallel), "log": os.path.join(args.out, f"{name}.log"),
                         "timeout": args.timeout})

    failed = False
    summary = []
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        for job, code, output in pool.map(run, jobs):
            lines = output.splitlines()
            start = next((index for index, line in enumerate(lines) if line.startswith("mode ")), None)
            verdict = lines[-1].strip() if lines else ""
            if start is not None:
                shown = lines[start:]
            else:
                shown = [line for line in lines if "cannot run" in line or "Error" in line or "ERROR" in line][:5]
            print("\n".join(shown))
            print()
            problems = [] if code == 0 and "PASS" in shown[-1:] else [f"exit {code}, {verdict or 'no verdict'}"]
            figures = {}
            for line in shown:
                match = ROW.match(line)
                if match:
                    rest = line[match.end():].split()
                    figures[match.group(1)] = {"min": match.group(3), "max": match.group(4), "mean": match.group(5),
                                               "spread": match.group(6), "target": " ".join(rest[:-1]),
                                               "verdict": rest[-1] if rest else ""}
            missing = [group for group in GROUPS if group not in figures]
            if missing and code == 0:
                problems.append(f"no row for {', '.join(missing)}")
            insertion = "not judged"
            if job["corner"] in args.latency_corners and "port registers" not in figures:
                insertion = "judged, none"
                problems.append("no insertion figures")
            elif job["corner"] in args.latency_corners:
                port = figures["port registers"]
                inside = args.latency[0] <= float(port["min"]) and float(port["max"]) <= args.latency[1]
                if not port["target"].startswith("insertion ") or port["verdict"] not in ("ok", "FAIL"):
                    problems.append("insertion delay not judged")
                elif (port["verdict"] == "ok") != inside:
                    problems.append("insertion verdict disagrees with the figures")
                insertion = "judged, " + ("ok" if inside else "FAIL")
                if not inside:
                    problems.append("insertion delay outside the window")
            failed = failed or bool(problems)
            summary.append((job["name"], figures, insertion, "ok" if not problems else f"FAIL ({'; '.join(problems)})"))

    corners = ", ".join(args.latency_corners)
    print(f"insertion delay at the port registers, judged at {corners} against {args.latency[0]:g} to "
          f"{args.latency[1]:g} ps, and shown at the other corners")
    print(f"{'mode_corner':12} {'skew':>7} {'port min':>9} {'port max':>9} {'port mean':>9} {'chain spread':>12}  "
          f"{'insertion':14}  verdict")
    blank = {"min": "", "max": "", "mean": "", "spread": ""}
    for name, figures, insertion, verdict in summary:
        every = figures.get("all registers", blank)
        port = figures.get("port registers", blank)
        chain = figures.get("west and east chain", blank)
        print(f"{name:12} {every['spread']:>7} {port['min']:>9} {port['max']:>9} {port['mean']:>9} "
              f"{chain['spread']:>12}  {insertion:14}  {verdict}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

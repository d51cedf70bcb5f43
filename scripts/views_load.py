#!/usr/bin/env python3
"""Loads the hand-off views alone, with the kit's files only, and times the block and its model at each corner."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from lefdef import Lef, ReadError, split_bus

# Liberty of the kit: output pins with a timing group, which the timer drops
KIT_WARNINGS = re.compile(r"(?:Warning|\[WARNING STA-)[ -]?1212\b.*timing group from output port")
BAD_LINE = re.compile(r"^\s*(?:Warning|Error|\[WARNING|\[ERROR|\[CRITICAL)|can't read|invalid command name", re.I)
RESULT = re.compile(r"^worst (setup|hold) (-?[0-9.]+|none)$")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)

# Tcl's own file commands refuse every path but the session's inputs, so that a view which reaches for a file
# of its own (a helper, a script of the flow) fails here as it would at the integrator.
GUARD = """\
set views_inputs [lmap path {inputs} {{file normalize $path}}]
set views_work [file normalize {work}]
proc views_input {{path}} {{
  set path [file normalize $path]
  expr {{$path in $::views_inputs || [string first "$::views_work/" $path] == 0}}
}}
rename source views_source
proc source {{args}} {{
  set path [lindex $args end]
  if {{![views_input $path]}} {{ error "cannot source $path: it is no view and no file of the kit" }}
  uplevel 1 [list views_source {{*}}$args]
}}
rename open views_open
proc open {{path args}} {{
  if {{[string index $path 0] eq "|" || ![views_input $path]}} {{
    error "cannot open $path: it is no view and no file of the kit"
  }}
  uplevel 1 [list views_open $path {{*}}$args]
}}
rename exec views_exec
proc exec {{args}} {{ error "cannot run [lindex $args 0]: the views must time without other programs" }}

proc step {{command}} {{
  if {{[catch {{uplevel #0 $command}} message]}} {{
    regsub {{^Error: }} $message {{}} message
    puts "Error: [lindex $command 0]: $message"
    exit 1
  }}
}}
"""

TIMING = """\
step {{set crfd_corner {corner}}}
step {{read_sdc {sdc}}}

step {{report_checks -path_delay min_max -format full_clock_expanded -digits 2}}
step {{check_setup -verbose}}
foreach {{check side}} {{setup max hold min}} {{
  set slack [worst_slack -$side]
  puts [expr {{abs($slack) > 1e20 ? "worst $check none" : [format "worst %s %.2f" $check $slack]}}]
}}
puts DONE
"""


def tcl_list(items):
    return "{" + " ".join("{" + os.path.abspath(item) + "}" for item in items) + "}"


def block_script(name, views, corner, libs, work):
    netlist, spef, sdc = (os.path.abspath(os.path.join(views, name + suffix)) for suffix in (".v", ".spef", ".sdc"))
    inputs = [netlist, spef, sdc] + libs
    lines = [GUARD.format(inputs=tcl_list(inputs), work=os.path.abspath(work))]
    lines += [f"step {{read_liberty {os.path.abspath(lib)}}}" for lib in libs]
    lines += [f"step {{read_verilog {netlist}}}", f"step {{link_design {name}}}", f"step {{read_spef {spef}}}", ""]
    lines.append(TIMING.format(corner=corner, sdc=sdc))
    return "\n".join(lines)


def model_script(name, views, corner, libs, lefs, top, work):
    model = os.path.join(views, f"{name}_{corner}.lib")
    abstract = os.path.join(views, f"{name}.lef")
    sdc = os.path.join(views, f"{name}.sdc")
    inputs = [model, abstract, sdc, top] + libs + lefs
    lines = [GUARD.format(inputs=tcl_list(inputs), work=os.path.abspath(work))]
    lines += [f"step {{read_lef {os.path.abspath(lef)}}}" for lef in lefs + [abstract]]
    lines += [f"step {{read_liberty {os.path.abspath(lib)}}}" for lib in libs + [model]]
    lines += [f"step {{read_verilog {os.path.abspath(top)}}}", f"step {{link_design {name}_top}}", ""]
    lines.append(TIMING.format(corner=corner, sdc=os.path.abspath(sdc)))
    return "\n".join(lines)


def abstract_pins(abstract, name):
    lef = Lef().read(abstract)
    if name not in lef.macros:
        raise ReadError(f"{abstract} has no macro {name}")
    return [pin for pin in lef.macros[name].pins.values() if pin.use not in ("POWER", "GROUND")]


def write_top(path, block, pins, abstract):
    """A top of one block, with a port of the same name on every signal pin of the abstract."""
    buses = {}
    for pin in pins:
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin.direction)
        if direction is None:
            raise ReadError(f"{abstract}: pin {pin.name} is {pin.direction}")
        base, index = split_bus(pin.name)
        buses.setdefault(base, (direction, []))[1].append(index)
    declarations, connections = [], []
    for name, (direction, indices) in sorted(buses.items()):
        if indices == [None]:
            declarations.append(f"  {direction} {name};")
        elif None in indices or sorted(indices) != list(range(len(indices))):
            raise ReadError(f"{abstract}: the bits of {name} are not 0 to {len(indices) - 1}")
        else:
            declarations.append(f"  {direction} [{len(indices) - 1}:0] {name};")
        connections.append(f".{name}({name})")
    with open(path, "w") as stream:
        stream.write(f"module {block}_top ({', '.join(sorted(buses))});\n")
        stream.write("\n".join(declarations) + "\n")
        stream.write(f"  {block} u_{block} ({', '.join(connections)});\n")
        stream.write("endmodule\n")


def run_session(job):
    environment = {name: os.environ[name] for name in ("PATH", "HOME", "LANG", "TMPDIR") if name in os.environ}
    command = [job["tool"], "-no_init", "-no_splash", "-threads", "1", "-exit", job["script"]]
    try:
        result = subprocess.run(command, env=environment, cwd=job["work"], capture_output=True, text=True,
                                timeout=job["timeout"])
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + "\ntimed out"
        code = 124
    with open(job["log"], "w") as stream:
        stream.write(output)
    return job, code, output.splitlines()


def judge(job, code, lines):
    """The session's worst slacks, the lines that fail it and the count of kit warnings set aside."""
    faults, slacks, kit = [], {}, 0
    for line in lines:
        if KIT_WARNINGS.search(line) and "/platforms/asap7/lib/" in line:
            kit += 1
        elif BAD_LINE.search(line):
            faults.append(line.strip())
        match = RESULT.match(line)
        if match:
            slacks[match.group(1)] = None if match.group(2) == "none" else float(match.group(2))
    if code != 0:
        faults.append(f"the session ended with exit code {code}")
    if "DONE" not in lines:
        faults.append("the session stopped before its end")
    for check in ("setup", "hold"):
        if slacks.get(check) is None and "DONE" in lines:
            faults.append(f"no {check} path was timed")
    return slacks, faults, kit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="crfd", help="the block's top, which names its views, cell and macro")
    parser.add_argument("--views", required=True,
                        help="folder of NAME.v, NAME.spef, NAME.sdc, NAME_CORNER.lib and NAME.lef")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, cell LEFs and the banks' LEF")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"),
                        help="a corner and its cell and bank Liberty files; repeat for each corner")
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    work = os.path.abspath(args.out)
    faults = []
    tools = {name: shutil.which(name) for name in ("sta", "openroad")}
    for name, path in tools.items():
        if path is None:
            faults.append(f"{name} is not on the path")

    inputs = [os.path.join(args.views, args.name + suffix) for suffix in (".v", ".spef", ".sdc", ".lef")]
    inputs += [os.path.join(args.views, f"{args.name}_{entry[0]}.lib") for entry in args.corner]
    inputs += args.lef + [lib for entry in args.corner for lib in entry[1:]]
    for path in inputs:
        if not os.path.isfile(path):
            faults.append(f"cannot read {path}")
    for entry in args.corner:
        if len(entry) < 2:
            faults.append(f"corner {entry[0]}: no Liberty files of the kit")

    top = os.path.join(work, f"{args.name}_top.v")
    abstract = os.path.join(args.views, f"{args.name}.lef")
    pins = []
    try:
        pins = abstract_pins(abstract, args.name)
        write_top(top, args.name, pins, abstract)
    except (OSError, ReadError, StopIteration) as error:
        faults.append(f"cannot write the one-cell top: {error}")
    runnable = not faults

    # the model and the abstract must offer the same signal pins
    for entry in args.corner:
        model = os.path.join(args.views, f"{args.name}_{entry[0]}.lib")
        if not pins or not os.path.isfile(model):
            continue
        with open(model, errors="replace") as stream:
            text = stream.read()
        cells = LIBERTY_CELL.findall(text)
        if cells != [args.name]:
            faults.append(f"corner {entry[0]}: the model holds the cells {cells or 'none'}, not {args.name} alone")
            continue
        ports = set(LIBERTY_PIN.findall(text))
        names = {pin.name for pin in pins}
        for name in sorted(ports - names):
            faults.append(f"corner {entry[0]}: pin {name} of the model is not in the abstract")
        for name in sorted(names - ports):
            faults.append(f"corner {entry[0]}: pin {name} of the abstract is not in the model")

    jobs = []
    if runnable:
        for entry in args.corner:
            corner, libs = entry[0], entry[1:]
            scripts = {"block": (tools["sta"], block_script(args.name, args.views, corner, libs, work)),
                       "model": (tools["openroad"],
                                 model_script(args.name, args.views, corner, libs, args.lef, top, work))}
            for session, (tool, text) in scripts.items():
                script = os.path.join(work, f"{session}_{corner}.tcl")
                with open(script, "w") as stream:
                    stream.write(text)
                jobs.append({"corner": corner, "session": session, "tool": tool, "script": script, "work": work,
                             "log": os.path.join(work, f"{session}_{corner}.log"), "timeout": args.timeout})

    workers = max(1, min(len(jobs), args.threads))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(run_session, jobs))

    print(f"{'corner':6}  {'session':7}  {'setup ps':>8}  {'hold ps':>8}  {'faults':>6}  log")
    for job, code, lines in results:
        slacks, session_faults, kit = judge(job, code, lines)
        figures = [f"{slacks[check]:8.2f}" if slacks.get(check) is not None else f"{'-':>8}" for check in ("setup", "hold")]
        print(f"{job['corner']:6}  {job['session']:7}  {figures[0]}  {figures[1]}  {len(session_faults):6}  {job['log']}")
        if kit:
            print(f"{'':6}  {'':7}  {kit} warnings of the kit's Liberty on output pins with a timing group set aside")
        faults += [f"{job['corner']} {job['session']}: {fault}" for fault in session_faults]

    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    passed = not faults and len(jobs) == 2 * len(args.corner)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

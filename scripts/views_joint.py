#!/usr/bin/env python3
"""Loads the hand-off views of every grade together, at each corner, and times each grade at its instance."""

import argparse
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

from lefdef import ReadError, open_text, split_bus
from views_load import BAD_LINE, GUARD, KIT_WARNINGS, abstract_pins, run_session, tcl_list

LIBERTY_LIBRARY = re.compile(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$", re.M)
VERILOG_MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
RESULT = re.compile(r"^grade (\S+) (setup|hold) (-?[0-9.]+|none)(?: at (\S+))?$")
TOPS = {"models": "joint_models", "netlists": "joint_netlists"}

# Each grade's SDC is read onto the ports of its own instance: get_ports puts the grade's name in front of
# every pattern, and the first create_clock makes one clock on the clock ports of every grade, which the
# other grades' SDCs must then name with the same period.
GRADE_SDC = """\
set grades {{{grades}}}
proc grade_get_ports {{args}} {{
  set mapped [lmap pattern [lindex $args end] {{string cat $::grade _ $pattern}}]
  return [joint_get_ports {{*}}[lrange $args 0 end-1] $mapped]
}}
proc grade_create_clock {{args}} {{
  set sources [lindex $args end]
  set options [lrange $args 0 end-1]
  set at [lsearch -exact $options -name]
  if {{$at < 0}} {{ error "the SDC of $::grade makes a clock without -name" }}
  set name [lindex $options $at+1]
  set period [lindex $options [lsearch -exact $options -period]+1]
  set local [lmap port $sources {{string range [get_full_name $port] [string length $::grade]+1 end}}]
  set clock [get_clocks -quiet $name]
  if {{[llength $clock] == 0}} {{
    set ports [concat {{*}}[lmap grade $::grades {{lmap port $local {{string cat $grade _ $port}}}}]]
    return [joint_create_clock {{*}}$options [joint_get_ports $ports]]
  }}
  set known [get_property $clock period]
  if {{abs($known - $period) > 0.001}} {{
    error "clock $name has a period of $known, and of $period in the SDC of $::grade"
  }}
  set named [lmap port [get_property $clock sources] {{get_full_name $port}}]
  foreach port $sources {{
    if {{[get_full_name $port] ni $named}} {{ error "clock $name is not on [get_full_name $port]" }}
  }}
  return $clock
}}
proc read_grade_sdc {{grade sdc}} {{
  set ::grade $grade
  rename ::get_ports ::joint_get_ports
  rename ::create_clock ::joint_create_clock
  rename ::grade_get_ports ::get_ports
  rename ::grade_create_clock ::create_clock
  set failed [catch {{read_sdc $sdc}} message]
  rename ::get_ports ::grade_get_ports
  rename ::create_clock ::grade_create_clock
  rename ::joint_get_ports ::get_ports
  rename ::joint_create_clock ::create_clock
  if {{$failed}} {{ error $message }}
}}
"""

LIBRARY_CELLS = """\
set named [dict create]
foreach cell [get_lib_cells */*] {
  lassign [split [get_full_name $cell] /] library name
  dict lappend named $name $library
}
dict for {name libraries} $named {
  if {[llength $libraries] > 1} { puts "Error: library cell $name is in [join $libraries {, }]" }
}
puts "names: [dict size $named] library cells in [llength [get_libs *]] libraries"
"""

LEF_MASTERS = """\
set named [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] { dict lappend named [$master getName] [$library getName] }
}
dict for {name libraries} $named {
  if {[llength $libraries] > 1} { puts "Error: LEF master $name is in [join $libraries {, }]" }
}
puts "names: [dict size $named] LEF masters in [llength [[ord::get_db] getLibs]] LEF libraries"
"""

# each instance on the grade's own library cell and LEF master, or its own module
BINDING = """\
proc check_binding {grade cell master} {
  set found [get_property [get_cells u_$grade] liberty_cell]
  set found [expr {$found in {{} NULL} ? "none" : [get_full_name $found]}]
  set placed [[[ord::get_db_block] findInst u_$grade] getMaster]
  set placed [[$placed getLib] getName]/[$placed getName]
  puts "instance u_$grade: library cell $found, LEF master $placed"
  if {$found ne $cell || $placed ne $master} { error "u_$grade is not bound to $cell and $master" }
}
proc check_module {grade} {
  set module [get_property [get_cells u_$grade] ref_name]
  puts "instance u_$grade: module $module"
  if {$module ne $grade} { error "u_$grade is bound to $module" }
}
"""

# the worst path to any endpoint of the grade, inside its instance or at its outputs
WORST = """\
proc grade_worst {grade endpoints} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -to $endpoints -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "grade $grade $check none"
      continue
    }
    set found [lmap path $paths { list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] }]
    lassign [lindex [lsort -real -index 0 $found] 0] slack pin
    puts [format "grade %s %s %.2f at %s" $grade $check $slack $pin]
  }
}
"""


def definitions(paths, pattern):
    """Every name that the pattern finds, with the file of each definition."""
    found = {}
    for path in paths:
        with open_text(path) as stream:
            for name in pattern.findall(stream.read()):
                found.setdefault(name.lstrip("\\"), []).append(path)
    return found


def repeated(kind, found):
    faults = []
    for name, paths in sorted(found.items()):
        if len(paths) > 1:
            where = ", ".join(sorted(set(paths)))
            faults.append(f"{kind} {name} is defined {len(paths)} times, in {where}")
    return faults


def own_names(kind, path, found, wanted):
    names = sorted(name for name, paths in found.items() if path in paths)
    if names != [wanted]:
        return [f"{path} defines the {kind} {', '.join(names) or 'nothing'}, not {wanted} alone"]
    return []


def write_top(path, module, grades):
    """One instance of every grade, with a port named GRADE_PIN on every signal pin of its abstract."""
    ports, declarations, instances = [], [], []
    for grade, pins in grades:
        buses = {}
        for pin in pins:
            direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin.direction)
            if direction is None:
                raise ReadError(f"{grade}: pin {pin.name} is {pin.direction}")
            base, index = split_bus(pin.name)
            buses.setdefault(base, (direction, []))[1].append(index)
        connections = []
        for name, (direction, indices) in sorted(buses.items()):
            port = f"{grade}_{name}"
            if indices == [None]:
                declarations.append(f"  {direction} {port};")
            elif None in indices or sorted(indices) != list(range(len(indices))):
                raise ReadError(f"{grade}: the bits of {name} are not 0 to {len(indices) - 1}")
            else:
                declarations.append(f"  {direction} [{len(indices) - 1}:0] {port};")
            ports.append(port)
            connections.append(f".{name}({port})")
        instances.append(f"  {grade} u_{grade} ({', '.join(connections)});")
    with open(path, "w") as stream:
        stream.write(f"module {module} ({', '.join(ports)});\n")
        stream.write("\n".join(declarations + instances) + "\n")
        stream.write("endmodule\n")


def port_nets(spef, grade):
    """The header and the nets at the block's ports, renamed onto the top's ports and the grade's instance."""
    header, names, nets = [], {}, []
    section, block = "header", None
    with open_text(spef) as stream:
        for line in stream:
            if section == "header" and line.startswith(("*NAME_MAP", "*PORTS")):
                section = "names"
            elif section == "header" and not line.startswith("*D_NET"):
                header.append(line)
                continue
            if line.startswith("*D_NET"):
                section, block = "nets", [line]
                continue
            if section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                continue
            if block is None:
                continue
            block.append(line)
            if line.startswith("*END"):
                if any(entry.startswith("*P ") for entry in block):
                    nets.append(block)
                block = None
    if not nets:
        raise ReadError(f"{spef} has no net at a port")
    instance = f"u_{grade}"

    def named(token):
        base, colon, rest = token.partition(":")
        return names.get(base, base) + colon + rest

    ports, lines = [], []
    for block in nets:
        key = block[0].split()[1]
        entries = [entry.split() for entry in block if entry.startswith("*P ")]
        if len(entries) != 1:
            raise ReadError(f"{spef}: net {named(key)} has {len(entries)} ports")
        port = entries[0][1]
        pins = {entry.split()[1] for entry in block if entry.startswith("*I ")}
        top = f"{grade}_{port}"
        ports.append((top, entries[0][2]))

        def ours(token):
            return token == port or token in pins or token.partition(":")[0] == key

        def moved(token):
            if token == port:
                return top
            if token.partition(":")[0] == key:
                return top + ":" + token.partition(":")[2]
            return f"{instance}/{named(token)}"

        # coupling to the block's inner nets is kept as capacitance to ground, as the timer takes it
        part = None
        for line in block:
            fields = line.split()
            if line.startswith("*D_NET"):
                lines.append(f"*D_NET {top} {fields[2]}\n")
            elif line.startswith(("*P ", "*I ")):
                lines.append(" ".join([fields[0], moved(fields[1])] + fields[2:]) + "\n")
            elif line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                part = fields[0]
                lines.append(line)
            elif part == "*CAP" and len(fields) == 3:
                lines.append(f"{fields[0]} {moved(fields[1])} {fields[2]}\n")
            elif part == "*CAP" and len(fields) == 4:
                node = fields[1] if ours(fields[1]) else fields[2]
                lines.append(f"{fields[0]} {moved(node)} {fields[3]}\n")
            elif part == "*RES" and len(fields) == 4:
                lines.append(f"{fields[0]} {moved(fields[1])} {moved(fields[2])} {fields[3]}\n")
            else:
                lines.append(line)
        lines.append("\n")
    return header, ports, lines


def write_port_spef(path, grades):
    headers, ports, lines = [], [], []
    for grade, spef in grades:
        header, grade_ports, grade_lines = port_nets(spef, grade)
        headers.append(header)
        ports += grade_ports
        lines += grade_lines
    units = [[line for line in header if line.startswith(("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT",
                                                           "*C_UNIT", "*R_UNIT", "*L_UNIT"))] for header in headers]
    if any(found != units[0] for found in units):
        raise ReadError("the grades' SPEF files differ in their units or delimiters")
    with open(path, "w") as stream:
        stream.writelines(f'*DESIGN "{TOPS["netlists"]}"\n' if line.startswith("*DESIGN ") else line
                          for line in headers[0])
        stream.write("*PORTS\n")
        stream.writelines(f"{name} {direction}\n" for name, direction in ports)
        stream.write("\n")
        stream.writelines(lines)


def session_script(session, grades, corner, libs, lefs, files, work):
    top = files[session]
    inputs = [top] + libs + [files[grade]["sdc"] for grade in grades]
    lines = []
    if session == "models":
        views = [files[grade][kind] for kind in ("lef", corner) for grade in grades]
        inputs += lefs + views
        lines += [f"step {{read_lef {os.path.abspath(lef)}}}" for lef in lefs + views[:len(grades)]]
        lines += [f"step {{read_liberty {os.path.abspath(lib)}}}" for lib in libs + views[len(grades):]]
        lines += [LIBRARY_CELLS, LEF_MASTERS, BINDING]
        lines += [f"step {{read_verilog {os.path.abspath(top)}}}", f"step {{link_design {TOPS[session]}}}"]
        lines += [f"step {{check_binding {grade} {grade}_{corner}/{grade} {grade}/{grade}}}" for grade in grades]
    else:
        inputs += [files[grade][kind] for grade in grades for kind in ("v", "spef")] + [files["ports"]]
        lines += [f"step {{read_liberty {os.path.abspath(lib)}}}" for lib in libs]
        lines += [LIBRARY_CELLS, BINDING]
        lines += [f"step {{read_verilog {os.path.abspath(files[grade]['v'])}}}" for grade in grades]
        lines += [f"step {{read_verilog {os.path.abspath(top)}}}", f"step {{link_design {TOPS[session]}}}"]
        lines += [f"step {{check_module {grade}}}" for grade in grades]
        lines += [f"step {{read_spef -path u_{grade} {os.path.abspath(files[grade]['spef'])}}}" for grade in grades]
        # the block's port nets belong to the top's nets, which the reads under each instance leave bare
        lines.append(f"step {{read_spef {os.path.abspath(files['ports'])}}}")
        lines.append("step {report_parasitic_annotation}")

    lines.append(GRADE_SDC.format(grades=" ".join(grades)))
    lines.append(f"step {{set crfd_corner {corner}}}")
    lines += [f"step {{read_grade_sdc {grade} {os.path.abspath(files[grade]['sdc'])}}}" for grade in grades]
    lines.append(WORST)
    for grade in grades:
        inside = f"[get_pins u_{grade}/*]" if session == "models" else f"[get_cells u_{grade}/*]"
        lines.append(f"set endpoints [concat {inside} [get_ports -quiet {grade}_* -filter \"direction == output\"]]")
        lines.append("step {report_checks -to $endpoints -path_delay min_max -format full_clock_expanded -digits 2}")
        lines.append(f"grade_worst {grade} $endpoints")
    lines += ["step {check_setup -verbose}", "puts DONE", ""]
    return GUARD.format(inputs=tcl_list(inputs), work=os.path.abspath(work)) + "\n".join(lines)


def judge(code, lines, grades):
    faults, slacks, kit = [], {}, 0
    for line in lines:
        if KIT_WARNINGS.search(line) and "/platforms/asap7/lib/" in line:
            kit += 1
        elif BAD_LINE.search(line):
            faults.append(line.strip())
        match = RESULT.match(line)
        if match:
            value = None if match.group(3) == "none" else float(match.group(3))
            slacks[(match.group(1), match.group(2))] = (value, match.group(4))
    if code != 0:
        faults.append(f"the session ended with exit code {code}")
    if "DONE" not in lines:
        faults.append("the session stopped before its end")
    else:
        for grade in grades:
            for check in ("setup", "hold"):
                if slacks.get((grade, check), (None,))[0] is None:
                    faults.append(f"no {check} path of {grade} was timed")
    return slacks, faults, kit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", nargs=2, action="append", required=True, metavar=("NAME", "VIEWS"),
                        help="a grade's top and the folder of its views; repeat for each grade")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, cell LEFs and the banks' LEF")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"),
                        help="a corner and its cell and bank Liberty files; repeat for each corner")
    parser.add_argument("--out", required=True, help="folder for the tops, the sessions' scripts and logs")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    work = os.path.abspath(args.out)
    faults = []
    tools = {name: shutil.which(name) for name in ("sta", "openroad")}
    for name, path in tools.items():
        if path is None:
            faults.append(f"{name} is not on the path")
    names = [name for name, _ in args.grade]
    for name in sorted({name for name in names if names.count(name) > 1}):
        faults.append(f"the grade {name} is given {names.count(name)} times")
    if len(names) < 2:
        faults.append("fewer than two grades to read together")

    # inputs
    files = {}
    for grade, views in args.grade:
        files[grade] = {kind: os.path.join(views, f"{grade}.{kind}") for kind in ("lef", "v", "spef", "sdc")}
        for corner, *_ in args.corner:
            files[grade][corner] = os.path.join(views, f"{grade}_{corner}.lib")
    inputs = [path for grade in files.values() for path in grade.values()]
    inputs += args.lef + [lib for entry in args.corner for lib in entry[1:]]
    for path in inputs:
        if not os.path.isfile(path):
            faults.append(f"cannot read {path}")
    for entry in args.corner:
        if len(entry) < 2:
            faults.append(f"corner {entry[0]}: no Liberty files of the kit")
    readable = not faults

    # every name defined once, and each grade's views under its own name
    summary = []
    if readable:
        try:
            macros = definitions(args.lef + [files[grade]["lef"] for grade in names], LEF_MACRO)
            faults += repeated("LEF macro", macros)
            stems = {}
            for path in args.lef + [files[grade]["lef"] for grade in names]:
                stems.setdefault(os.path.splitext(os.path.basename(path))[0], []).append(path)
            faults += repeated("LEF library", stems)
            modules = definitions([files[grade]["v"] for grade in names], VERILOG_MODULE)
            faults += repeated("module", modules)
            for grade in names:
                faults += own_names("macro", files[grade]["lef"], macros, grade)
                faults += own_names("module", files[grade]["v"], modules, grade)
            summary.append(f"LEF macros {len(macros)}, netlist modules {len(modules)}")
            for corner, *libs in args.corner:
                models = [files[grade][corner] for grade in names]
                libraries = definitions(libs + models, LIBERTY_LIBRARY)
                cells = definitions(libs + models, LIBERTY_CELL)
                faults += [f"corner {corner}: {fault}" for fault in
                           repeated("Liberty library", libraries) + repeated("Liberty cell", cells)]
                for grade in names:
                    faults += own_names("library", files[grade][corner], libraries, f"{grade}_{corner}")
                    faults += own_names("cell", files[grade][corner], cells, grade)
                summary.append(f"{corner}: Liberty libraries {len(libraries)}, cells {len(cells)}")
        except (OSError, ReadError) as error:
            faults.append(f"cannot read the names: {error}")

    # tops and the port nets, from the abstracts and the SPEF files
    runnable = readable and all(tools.values())
    if runnable:
        try:
            pins = [(grade, abstract_pins(files[grade]["lef"], grade)) for grade in names]
            for session, module in TOPS.items():
                files[session] = os.path.join(work, f"{module}.v")
                write_top(files[session], module, pins)
            files["ports"] = os.path.join(work, "ports.spef")
            write_port_spef(files["ports"], [(grade, files[grade]["spef"]) for grade in names])
        except (OSError, ReadError, StopIteration) as error:
            faults.append(f"cannot write the tops: {error}")
            runnable = False

    jobs = []
    if runnable:
        for corner, *libs in args.corner:
            for session in TOPS:
                text = session_script(session, names, corner, libs, args.lef, files, work)
                script = os.path.join(work, f"{session}_{corner}.tcl")
                with open(script, "w") as stream:
                    stream.write(text)
                tool = tools["openroad"] if session == "models" else tools["sta"]
                jobs.append({"corner": corner, "session": session, "tool": tool, "script": script, "work": work,
                             "log": os.path.join(work, f"{session}_{corner}.log"), "timeout": args.timeout})

    # the netlist sessions are the long ones: start them first
    jobs.sort(key=lambda job: job["session"] != "netlists")
    workers = max(1, min(len(jobs), args.threads))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(run_session, jobs))
    results.sort(key=lambda result: ([entry[0] for entry in args.corner].index(result[0]["corner"]),
                                     list(TOPS).index(result[0]["session"])))

    print("names: " + ("; ".join(summary) if summary else "not read"))
    print(f"{'corner':6}  {'session':8}  {'grade':8}  {'setup ps':>8}  {'hold ps':>8}  {'faults':>6}  endpoints")
    for job, code, lines in results:
        slacks, session_faults, kit = judge(code, lines, names)
        for grade in names:
            setup, setup_at = slacks.get((grade, "setup"), (None, None))
            hold, hold_at = slacks.get((grade, "hold"), (None, None))
            figures = [f"{value:8.2f}" if value is not None else f"{'-':>8}" for value in (setup, hold)]
            print(f"{job['corner']:6}  {job['session']:8}  {grade:8}  {figures[0]}  {figures[1]}  "
                  f"{len(session_faults):6}  {setup_at or '-'}, {hold_at or '-'}")
        if kit:
            print(f"{'':6}  {'':8}  {kit} warnings of the kit's Liberty on output pins with a timing group set aside")
        faults += [f"{job['corner']} {job['session']}: {fault}" for fault in session_faults]
    print(f"logs in {work}" if results else "no session ran")

    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    passed = not faults and len(results) == len(TOPS) * len(args.corner)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

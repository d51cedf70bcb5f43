#!/usr/bin/env python3
"""Block models with one known fault each for make check-models, written from a good set of models."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# name: edits of the model, the verdict, faults that must be reported, and the pattern that every fault matches
CASES = {
    "good": ([], "PASS", [], None),
    "shifted_arc": ([("shift", "chain_in_data[5]", "setup_rising", "rise_constraint", None, None, 20.0)], "FAIL",
                    [r"mode func nominal: chain_in_data\[5\] setup rise", r"mode shift table_max: chain_in_data\[5\]"],
                    r"chain_in_data\[5\] setup rise"),
    "scan_en_held": ([("drop_arcs", "scan_en")], "FAIL",
                     [r"mode shift nominal: scan_en: timed in the block, no arc in the model"],
                     r"mode shift \w+: scan_en: timed in the block"),
    "slew_end": ([("shift", "score_tdata[0]", "setup_rising", "rise_constraint", "constrained_pin_transition",
                   "last", 20.0)], "FAIL",
                 [r"mode func table_max: score_tdata\[0\] setup rise", r"mode shift table_max: score_tdata\[0\]"],
                 r"table_max: score_tdata\[0\] setup rise"),
    "load_end": ([("shift", "score_tready", "rising_edge", "cell_rise", "total_output_net_capacitance", "last",
                   20.0)], "FAIL",
                 [r"mode func table_max: score_tready late rise", r"mode shift table_max: score_tready late rise"],
                 r"table_max: score_tready late rise"),
    "partner_slew": ([("shift", "chain_in_data[7]", "hold_rising", "rise_constraint", "constrained_pin_transition",
                       160.0, 40.0)], "FAIL",
                     [r"mode func chip_max: chain_in_data\[7\] hold rise", r"mode shift chip_max: chain_in_data\[7\]"],
                     r"chip_max: chain_in_data\[7\] hold rise"),
    "no_transition": ([("drop_tables", "chain_out_data[0]", ("rise_transition", "fall_transition"))], "FAIL",
                      [r"chain_out_data\[0\] has no transition table"], r"chain_out_data\[0\] has no transition table"),
}


def span(text, start):
    """From a group's header to just past its closing brace."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise ValueError("unbalanced braces")


def pin_span(text, pin):
    found = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not found:
        raise ValueError(f"no pin {pin}")
    return span(text, found.start())


def timing_spans(text, pin):
    begin, end = pin_span(text, pin)
    spans = []
    for found in re.finditer(r"timing\s*\(\s*\)\s*\{", text[begin:end]):
        spans.append(span(text, begin + found.start()))
    return spans


def template(text, name):
    found = re.search(r"lu_table_template\s*\(\s*" + re.escape(name) + r"\s*\)\s*\{([^}]*)\}", text)
    if not found:
        raise ValueError(f"no template {name}")
    body = found.group(1)
    variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
    indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
    return variables, indices


def shift_table(text, pin, kind, table, variable, position, delta):
    """Adds delta to a table of the pin's late arc, at every point or at one index of one variable."""
    for begin, end in timing_spans(text, pin):
        group = text[begin:end]
        if f"timing_type : {kind};" not in group or "sdf_cond" in group:
            continue
        found = re.search(re.escape(table) + r"\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", group, re.S)
        if not found:
            continue
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(2))]
        variables, indices = template(text, found.group(1))
        axis = variables.index(variable) if variable else None
        if axis is not None:
            index = indices[axis]
            chosen = len(index) - 1 if position == "last" else min(range(len(index)),
                                                                     key=lambda item: abs(index[item] - position))
        for row_number, row in enumerate(rows):
            for column, _ in enumerate(row):
                if axis is None or (axis == 0 and row_number == chosen) or (axis == 1 and column == chosen):
                    row[column] = round(row[column] + delta, 4)
        values = ",\\\n ".join('"' + ",".join(f"{value:g}" for value in row) + '"' for row in rows)
        start = begin + found.start(2)
        return text[:start] + values + text[begin + found.end(2):]
    raise ValueError(f"no {kind} {table} at {pin}")


def drop_arcs(text, pin):
    for begin, end in reversed(timing_spans(text, pin)):
        text = text[:begin] + text[end:]
    return text


def drop_tables(text, pin, kinds):
    for begin, end in reversed(timing_spans(text, pin)):
        group = text[begin:end]
        for kind in kinds:
            while True:
                found = re.search(re.escape(kind) + r"\s*\(\s*\w+\s*\)\s*\{", group)
                if not found:
                    break
                low, high = span(group, found.start())
                group = group[:low] + group[high:]
        text = text[:begin] + group + text[end:]
    return text


def write_case(source, target, edits):
    with open(source) as stream:
        text = stream.read()
    for edit in edits:
        if edit[0] == "shift":
            text = shift_table(text, *edit[1:])
        elif edit[0] == "drop_arcs":
            text = drop_arcs(text, edit[1])
        else:
            text = drop_tables(text, edit[1], edit[2])
    with open(target, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the good models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--only", action="append", metavar="CASE", help="run this case alone; repeat")
    parser.add_argument("variables", nargs="*", help="make variables for check-models, such as VIEWS_DIR=folder")
    args = parser.parse_args()
    failures = 0
    names = args.only or list(CASES)
    for name in names:
        edits, expected, required, pattern = CASES[name]
        folder = os.path.abspath(os.path.join(args.out, name))
        os.makedirs(folder, exist_ok=True)
        write_case(os.path.join(args.models, f"crfd_{args.corner}.lib"),
                   os.path.join(folder, f"crfd_{args.corner}.lib"), edits)
        command = ["make", "--no-print-directory", "-C", ROOT, "check-models", f"MODEL_DIR={folder}",
                   f"VIEWS_CORNERS={args.corner}"] + args.variables
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(folder, "make.log"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        verdict = "PASS" if "PASS" in lines else "FAIL" if "FAIL" in lines else "none"
        faults = [line[len("fault: "):] for line in lines if line.startswith("fault: ")]
        listed = [fault for fault in faults if not re.fullmatch(r"\d+ more", fault)]
        ok = verdict == expected and (result.returncode == 0) == (expected == "PASS")
        ok = ok and all(any(re.search(item, fault) for fault in listed) for item in required)
        ok = ok and (pattern is None or all(re.search(pattern, fault) for fault in listed))
        failures += not ok
        print(f"{name:14} exit {result.returncode}  {verdict}  {'as expected' if ok else 'UNEXPECTED'}  "
              f"{len(faults)} faults{': ' + listed[0] if listed else ''}")
    print(f"{len(names) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

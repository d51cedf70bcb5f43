#!/usr/bin/env python3
"""Views of a revision with one stamp changed, removed or unreadable each, for scripts/views_revision.py."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "views_revision.py")

# case: (changed view, or None)
CASES = {
    "good": None,
    "lef_other_revision": "{top}.lef",
    "liberty_in_cell": "{top}_TT.lib",
    "netlist_unstamped": "{top}.v",
    "gds_rewritten": "{top}.gds",
    "gds_truncated": "{top}.gds",
    "sdc_missing": "{top}.sdc",
}


def view_names(views, top):
    names = [top + suffix for suffix in (".gds", ".lef", ".v", ".spef", ".sdc", "_SS.lib", "_TT.lib", "_FF.lib")]
    if os.path.isfile(os.path.join(views, f"{top}_spares.csv")):
        names.append(f"{top}_spares.csv")
    return names


def write_case(name, views, top, names, folder):
    changed = CASES[name].format(top=top) if CASES[name] else None
    os.makedirs(folder, exist_ok=True)
    for view in names:
        target = os.path.join(folder, view)
        if os.path.lexists(target):
            os.remove(target)
        if view != changed:
            os.symlink(os.path.abspath(os.path.join(views, view)), target)
    if changed is None or name == "sdc_missing":
        return
    source, target = os.path.join(views, changed), os.path.join(folder, changed)
    if name == "lef_other_revision":
        with open(source) as stream:
            text = stream.read()
        text, count = re.subn(r'(PROPERTY revision ")[^"]*(")', r"\1crfd16 revision A\2", text)
        if count != 1:
            sys.exit(f"{source}: no revision property to change")
        with open(target, "w") as stream:
            stream.write(text)
    elif name == "liberty_in_cell":
        with open(source) as stream:
            lines = stream.readlines()
        stamp = next((line for line in lines if line.strip().startswith("revision :")), None)
        if stamp is None:
            sys.exit(f"{source}: no revision attribute to move")
        lines.remove(stamp)
        cell = next(index for index, line in enumerate(lines) if re.match(r"\s*cell\s*\(", line))
        lines.insert(cell + 1, "  " + stamp)
        with open(target, "w") as stream:
            stream.writelines(lines)
    elif name == "netlist_unstamped":
        with open(source, "rb") as reader, open(target, "wb") as writer:
            reader.readline()
            writer.writelines(reader)
    elif name == "gds_rewritten":
        # a plain write, as another tool or script would save it, drops the cell property
        import klayout.db as db

        layout = db.Layout()
        layout.read(source)
        layout.write(target)
    elif name == "gds_truncated":
        with open(source, "rb") as reader, open(target, "wb") as writer:
            writer.write(reader.read(1 << 20))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of good views of a revision, as make views writes them")
    parser.add_argument("--top", default="crfd16")
    parser.add_argument("--stamp", default="crfd16 revision B")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = view_names(args.views, args.top)
    failures = 0
    for name, changed in CASES.items():
        folder = os.path.join(args.out, name)
        write_case(name, args.views, args.top, names, folder)
        command = [sys.executable, CHECK, "check", "--stamp", args.stamp, "--top", args.top,
                   *(os.path.join(folder, view) for view in names)]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        with open(os.path.join(folder, "revision.txt"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        rows = {line.split()[0]: line for line in lines if line.split()[:1] and line.split()[0] in names}
        failed = {view for view, line in rows.items() if "  FAIL" in line}
        expected = {changed.format(top=args.top)} if changed else set()
        if changed is None:
            ok = result.returncode == 0 and lines[-1:] == ["PASS"] and len(rows) == len(names)
        else:
            ok = result.returncode == 1 and lines[-1:] == ["FAIL"] and failed == expected
        failures += not ok
        verdicts = [f"{view} {rows[view][rows[view].index('  FAIL') + 2:]}" for view in sorted(failed)]
        outcome = "as expected" if ok else "UNEXPECTED"
        print(f"{name:19} exit {result.returncode}  {outcome}  {'; '.join(verdicts) or 'PASS'}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the revision stamp into a hand-off view, and checks the stamp of every view of a level."""

import argparse
import os
import re
import shutil
import sys

from model_check import parse_liberty

STAMP_FORM = re.compile(r"^[\w.]+ revision [\w.-]+$")
COMMENT = {"v": "//", "spef": "//", "sdc": "#", "csv": "#"}
SUFFIXES = {".gds": "gds", ".lef": "lef", ".lib": "lib", ".v": "v", ".spef": "spef", ".sdc": "sdc", ".csv": "csv"}
REQUIRED = ["gds", "lef", "v", "spef", "sdc", "lib"]

# GDS keys properties by number (PROPATTR) and its standard has none for a cell, so the stamp is property 1 of
# the top cell in KLayout's own record after STRNAME, which another reader may skip or refuse. KLayout's writer
# leaves cell properties out unless gds2_write_cell_properties is set.
GDS_PROPERTY = 1

LEF_PROPERTY = "revision"
LEF_DEFINITIONS = ["PROPERTYDEFINITIONS", f"  MACRO {LEF_PROPERTY} STRING ;", "END PROPERTYDEFINITIONS", ""]


class ViewError(Exception):
    pass


def kind_of(path):
    return SUFFIXES.get(os.path.splitext(path)[1])


def lef_macro(lines, top, path):
    for index, line in enumerate(lines):
        if line.split() == ["MACRO", top]:
            return index
    raise ViewError(f"{path} has no macro {top}")


def gds_top(layout, top, path):
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [top]:
        raise ViewError(f"{path} has the top cells {', '.join(cells) or 'none'}, not {top} alone")
    return layout.cell(top)


# stamps

def stamp_text(source, temporary, stamp, marker):
    with open(source, "rb") as reader, open(temporary, "wb") as writer:
        first = reader.readline()
        if STAMP_FORM.match(first.decode(errors="replace").removeprefix(marker).strip()):
            raise ViewError(f"{source} already begins with a stamp")
        writer.write(f"{marker} {stamp}\n".encode())
        writer.write(first)
        shutil.copyfileobj(reader, writer, 1 << 20)


def stamp_liberty(source, temporary, stamp):
    with open(source) as stream:
        text = stream.read()
    header = re.search(r'^\s*library\s*\(\s*"?[^")\s]+"?\s*\)\s*\{[ \t]*\n', text, flags=re.M)
    if not header:
        raise ViewError(f"{source} has no library group")
    if re.search(r"^\s*revision\s*:", text, flags=re.M):
        raise ViewError(f"{source} has a revision attribute already")
    with open(temporary, "w") as stream:
        stream.write(text[:header.end()] + f'  revision : "{stamp}";\n' + text[header.end():])


def stamp_lef(source, temporary, stamp, top):
    with open(source) as stream:
        lines = stream.read().split("\n")
    if any(line.split()[:1] == ["PROPERTYDEFINITIONS"] for line in lines):
        raise ViewError(f"{source} has property definitions already")
    start = lef_macro(lines, top, source)
    size = next((index for index in range(start, len(lines)) if lines[index].split()[:1] == ["SIZE"]), None)
    if size is None:
        raise ViewError(f"{source}: macro {top} has no SIZE")
    lines.insert(size + 1, f'  PROPERTY {LEF_PROPERTY} "{stamp}" ;')
    lines[start:start] = LEF_DEFINITIONS
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines))


def stamp_gds(source, temporary, stamp, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cell = gds_top(layout, top, source)
    if cell.property(GDS_PROPERTY) is not None:
        raise ViewError(f"{source}: top cell {top} has property {GDS_PROPERTY} already")
    cell.set_property(GDS_PROPERTY, stamp)
    options = db.SaveLayoutOptions()
    options.gds2_write_cell_properties = True
    layout.write(temporary, options)

    # read back: the stamp, and every cell and shape as in the source
    found = read_gds(temporary, top)[1]
    if found != stamp:
        raise ViewError(f"{temporary} reads back with the stamp {found!r}")
    written = db.Layout()
    written.read(temporary)
    if not db.LayoutDiff().compare(layout, written, db.LayoutDiff.Silent | db.LayoutDiff.NoProperties):
        raise ViewError(f"{temporary} reads back with other cells or shapes than {source}")


def stamp(args):
    if not STAMP_FORM.match(args.stamp):
        raise ViewError(f"the stamp {args.stamp!r} is not of the form 'GRADE revision NAME'")
    temporary = args.out + ".stamp"
    if args.kind in COMMENT:
        stamp_text(args.source, temporary, args.stamp, COMMENT[args.kind])
    elif args.kind == "lib":
        stamp_liberty(args.source, temporary, args.stamp)
    elif args.kind == "lef":
        stamp_lef(args.source, temporary, args.stamp, args.top)
    else:
        stamp_gds(args.source, temporary, args.stamp, args.top)
    os.replace(temporary, args.out)
    print(f"{args.out}: {args.stamp}")


# readers: the place of the stamp, and the stamp found there or None

def read_text(path, marker):
    with open(path, "rb") as stream:
        first = stream.readline().decode(errors="replace").rstrip("\r\n")
    text = first.removeprefix(marker).strip() if first.startswith(marker) else ""
    return "line 1", text if STAMP_FORM.match(text) else None


def read_liberty(path):
    try:
        libraries = parse_liberty(path).find("library")
    except (ValueError, IndexError) as error:
        raise ViewError(str(error)) from error
    if len(libraries) != 1 or not libraries[0].args:
        raise ViewError(f"{path} holds {len(libraries)} library groups, not one")
    found = libraries[0].attributes.get("revision")
    return f"library {libraries[0].args[0]}, attribute revision", found if isinstance(found, str) else None


def read_lef(path, top):
    with open(path) as stream:
        lines = stream.read().split("\n")
    start = lef_macro(lines, top, path)
    end = next((index for index in range(start, len(lines)) if lines[index].split() == ["END", top]), None)
    if end is None:
        raise ViewError(f"{path} ends inside macro {top}")
    place = f"macro {top}, property {LEF_PROPERTY}"
    found = None
    for line in lines[start:end]:
        match = re.match(r'^\s*PROPERTY\s+' + LEF_PROPERTY + r'\s+"([^"]*)"\s*;\s*$', line)
        if match:
            found = match.group(1)
    if found is None:
        return place, None
    definitions = [line.split() for line in lines[:start]]
    if ["MACRO", LEF_PROPERTY, "STRING", ";"] not in definitions or ["PROPERTYDEFINITIONS"] not in definitions:
        raise ViewError(f"{path}: property {LEF_PROPERTY} of macro {top} is not in the property definitions")
    return place, found


def read_gds(path, top):
    import klayout.db as db

    # cells and properties alone: no layer is read
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise ViewError(str(error).splitlines()[0]) from error
    found = gds_top(layout, top, path).property(GDS_PROPERTY)
    return f"top cell {top}, property {GDS_PROPERTY}", found if isinstance(found, str) else None


def read_stamp(path, top):
    kind = kind_of(path)
    if kind in COMMENT:
        return read_text(path, COMMENT[kind])
    if kind == "lib":
        return read_liberty(path)
    if kind == "lef":
        return read_lef(path, top)
    return read_gds(path, top)


def check(args):
    rows, failed = [], False
    for path in args.views:
        name = os.path.basename(path)
        place, found, verdict = "-", "-", "pass"
        if kind_of(path) is None:
            verdict = "FAIL no place for a stamp in this format"
        elif not os.path.isfile(path):
            verdict = "FAIL missing"
        else:
            try:
                place, stamp = read_stamp(path, args.top)
                if stamp is None:
                    verdict = "FAIL no stamp"
                else:
                    found = stamp
                    verdict = "pass" if stamp == args.stamp else "FAIL other revision"
            except (OSError, UnicodeDecodeError, ViewError, ImportError) as error:
                verdict = f"FAIL unreadable: {error}"
        failed |= verdict != "pass"
        rows.append((name, place, found, verdict))
    kinds = {kind_of(path) for path in args.views}
    absent = [kind for kind in REQUIRED if kind not in kinds]

    print(f"revision of the level: {args.stamp}")
    widths = [max(len(row[column]) for row in rows + [("view", "place", "stamp", "")]) for column in range(3)]
    print(f"{'view':{widths[0]}}  {'place':{widths[1]}}  {'stamp':{widths[2]}}  verdict")
    for row in rows:
        print(f"{row[0]:{widths[0]}}  {row[1]:{widths[1]}}  {row[2]:{widths[2]}}  {row[3]}")
    for kind in absent:
        print(f"FAIL no .{kind} view among the files")
    failed |= bool(absent)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("stamp", help="copy a view with the stamp written into it")
    writer.add_argument("--kind", required=True, choices=sorted(set(SUFFIXES.values())))
    writer.add_argument("--stamp", required=True, help="such as 'crfd16 revision B'")
    writer.add_argument("--top", required=True, help="the grade's top, which names the macro and the top cell")
    writer.add_argument("source")
    writer.add_argument("out")
    reader = commands.add_parser("check", help="read the stamp of each view and compare it with the level's")
    reader.add_argument("--stamp", required=True)
    reader.add_argument("--top", required=True)
    reader.add_argument("views", nargs="+", help="every view of the level, each by its file name")
    args = parser.parse_args()

    if args.command == "check":
        return check(args)
    try:
        stamp(args)
    except (OSError, ViewError, RuntimeError) as error:
        print(f"cannot stamp {args.source}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

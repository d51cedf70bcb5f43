"""Compares a macro's size and pins in two LEF abstracts, such as an ECO's and the release's."""

import argparse
import re
import sys


def macro_text(path, name):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^MACRO\s+" + re.escape(name) + r"\s*$(.*?)^END\s+" + re.escape(name) + r"\s*$", text,
                      flags=re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no macro {name}")
    return match.group(1)


def parts(body):
    """Header statements, pins by name (their text with spacing made even), and the obstruction's text."""
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    header = {}
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(r"^\s*" + keyword + r"\s+([^;]*);", body, flags=re.M)
        header[keyword] = " ".join(found.group(1).split()) if found else None
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.M | re.S)
    return header, pins, " ".join(obstruction.group(1).split()) if obstruction else ""


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--lef", required=True, help="the abstract to judge")
    parser.add_argument("--reference", required=True, help="the abstract it must match")
    args = parser.parse_args(argv)
    try:
        header, pins, obstruction = parts(macro_text(args.lef, args.macro))
        reference_header, reference_pins, reference_obstruction = parts(macro_text(args.reference, args.macro))
    except (OSError, ValueError) as error:
        print(f"cannot read the abstracts: {error}")
        print("FAIL")
        return 1

    failed = False
    for keyword, value in reference_header.items():
        same = header[keyword] == value
        failed |= not same
        print(f"{'pass' if same else 'FAIL'}  {keyword:<9} {header[keyword]}" + ("" if same else f" (reference {value})"))
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    moved = sorted(name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name])
    for label, names in (("pins missing", missing), ("pins added", extra), ("pins with other shapes", moved)):
        print(f"{'pass' if not names else 'FAIL'}  {label}: {len(names)}" + (f", such as {', '.join(names[:5])}" if names else ""))
        failed |= bool(names)
    print(f"pass  pins alike: {len(set(pins) & set(reference_pins)) - len(moved)} of {len(reference_pins)}")
    print(f"note  obstructions {'alike' if obstruction == reference_obstruction else 'differ'} (not judged)")
    if not reference_pins:
        print("FAIL  the reference has no pin")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
"""Abstract pairs for scripts/lef_same.py: one alike, and each of the others differing in one item."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "..", "scripts", "lef_same.py")

PINS = [("clk", "INPUT", "M5", (1.0, 0.0, 1.024, 0.192)),
        ("chain_in_data[0]", "INPUT", "M4", (0.0, 12.624, 0.192, 12.648)),
        ("chain_out_data[0]", "OUTPUT", "M4", (40.808, 12.624, 41.0, 12.648))]

# name: (size, pins, passes)
CASES = {
    "alike": ((41.0, 20.0), PINS, True),
    "size": ((41.108, 20.0), PINS, False),
    "pin_moved": ((41.0, 20.0), PINS[:1] + [("chain_in_data[0]", "INPUT", "M4", (0.0, 12.840, 0.192, 12.864))] + PINS[2:], False),
    "pin_layer": ((41.0, 20.0), PINS[:2] + [("chain_out_data[0]", "OUTPUT", "M6", PINS[2][3])], False),
    "pin_missing": ((41.0, 20.0), PINS[:2], False),
    "pin_direction": ((41.0, 20.0), [("clk", "OUTPUT", "M5", PINS[0][3])] + PINS[1:], False),
}


def abstract(size, pins):
    lines = ["VERSION 5.8 ;", "MACRO crfd16", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN crfd16 0 0 ;",
             f"  SIZE {size[0]:g} BY {size[1]:g} ;"]
    for name, direction, layer, rect in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;",
                  "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 41 20 ;", "  END", "END crfd16", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    reference = os.path.join(args.out, "reference.lef")
    with open(reference, "w") as stream:
        stream.write(abstract((41.0, 20.0), PINS))
    failures = 0
    for name, (size, pins, passes) in CASES.items():
        path = os.path.join(args.out, f"{name}.lef")
        with open(path, "w") as stream:
            stream.write(abstract(size, pins))
        result = subprocess.run([sys.executable, CHECK, "--macro", "crfd16", "--lef", path, "--reference", reference],
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        verdict = lines[-1] if lines else "nothing"
        ok = (result.returncode == 0 and verdict == "PASS") if passes else (result.returncode != 0 and verdict == "FAIL")
        failures += not ok
        failed = [line for line in lines if line.startswith("FAIL ")]
        print(f"{'pass' if ok else 'FAIL'}  {name:<14} {verdict:<5} {failed[0] if failed else ''}")
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Faulty copies of a placed partition DEF, each of which the floorplan check must fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
CHECK = os.path.join(ROOT, "flow", "check_floorplan.py")


def turn_west_macro(text):
    # The first mirrored bank macro turned to R0, so that its pins face the core edge
    changed, count = re.subn(r"(- \S+ fake\S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) FN\b", r"\1 N", text, count=1)
    return changed if count else None


def move_scan_out(text):
    # scan_out[3] moved from the east edge to the west edge at the same height
    pattern = r"(- scan_out\[3\] \+ NET[^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))"
    changed, count = re.subn(pattern, lambda m: m.group(1) + "42" + m.group(3), text, count=1, flags=re.S)
    return changed if count else None


FAULTS = [
    ("west_macro_r0", turn_west_macro, "macro placement"),
    ("scan_out_west", move_scan_out, "pin sides"),
]


def run_check(path):
    result = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    items = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) ([^:]+):", result.stdout, re.M)}
    return result.returncode, items, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a placed lre_partition DEF from the flow")
    parser.add_argument("--keep", help="folder that keeps the faulty copies")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        original = handle.read()
    _, baseline, _ = run_check(args.def_file)

    folder = args.keep or tempfile.mkdtemp(prefix="floorplan_faults_")
    os.makedirs(folder, exist_ok=True)
    passed = failed = 0
    for name, mutate, item in FAULTS:
        faulty = mutate(original)
        if faulty is None:
            print(f"FAIL {name}: the DEF has nothing to change")
            failed += 1
            continue
        path = os.path.join(folder, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(faulty)
        code, items, output = run_check(path)
        if baseline.get(item) == "PASS" and items.get(item) == "FAIL" and code == 1:
            print(f"PASS {name}: the check fails '{item}' on {path}")
            passed += 1
        else:
            print(f"FAIL {name}: '{item}' was {baseline.get(item)} on the original and {items.get(item)} "
                  f"on the copy, exit {code}")
            print(output)
            failed += 1
    print(f"floorplan faults: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

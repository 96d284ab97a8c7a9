#!/usr/bin/env python3
"""Approved and withdrawn cells of the installed ASAP7 libraries."""

import argparse
import collections
import gzip
import os
import re
import sys
from pathlib import Path

VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def complex_inverting(base):
    """AOI and OAI forms beyond AOI21, AOI22, OAI21 and OAI22, and the A2O1A1I and O2A1O1I compounds."""
    simple = re.match(r"(AOI|OAI)(\d+)", base)
    if simple:
        return simple[2] not in ("21", "22")
    return re.match(r"[AO]\d(?:[AO]\d)+I", base) is not None


RULES = [
    ("fractional drive", lambda base: re.search(r"x\d*p\d+", base) is not None),
    ("complex AOI and OAI", complex_inverting),
    ("full adder, half adder and majority", lambda base: base in ("FAx1", "HAxp5") or base.startswith("MAJ")),
    ("x1 scan flop", lambda base: base in ("SDFHx1", "SDFLx1")),
]

# The rules were written against these names. A kit without them has changed under us.
MUST_WITHDRAW = ["NAND2x1p5", "NOR2x1p5", "CKINVDCx5p33", "ICGx2p67DC", "AOI211x1", "A2O1A1Ixp33", "O2A1O1Ixp33",
                 "FAx1", "HAxp5", "MAJx2", "SDFHx1", "SDFLx1"]
MUST_KEEP = ["AOI21x1", "AOI22x1", "OAI21x1", "OAI22x1", "SDFHx2", "ICGx2", "NAND2x1", "BUFx2"]


def liberty_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", stream.read(), re.M)


def lef_names(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(errors="replace"), re.M)


def kit_sources(platform, corner):
    """The Liberty files of every cell group and the cell LEF, for each Vt."""
    found = []
    for tag, vt in VTS.items():
        for group in GROUPS:
            matches = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if len(matches) != 1:
                raise SystemExit(f"approved_cells: expected one {group} {vt} {corner} Liberty file, found {len(matches)}")
            found += matches
        lefs = sorted((platform / "lef").glob(f"asap7sc7p5t_28_{tag}_1x_*.lef"))
        if len(lefs) != 1:
            raise SystemExit(f"approved_cells: expected one {tag} cell LEF, found {len(lefs)}")
        found += lefs
    return found


def read_names(sources):
    names = set()
    for path in sources:
        names.update(lef_names(path) if path.suffix == ".lef" else liberty_names(path))
    return names


def classify(names):
    """{vt: {name: [the rules that withdraw it]}}; a name outside the kit's naming stops the run."""
    by_vt = {tag: {} for tag in VTS}
    strange = sorted(name for name in names if not SUFFIX.match(name))
    if strange:
        raise SystemExit(f"approved_cells: names outside the kit's naming: {', '.join(strange[:5])}")
    for name in names:
        base, tag = SUFFIX.match(name).groups()
        by_vt[tag][name] = [rule for rule, catches in RULES if catches(base)]
    return by_vt


def faults(by_vt):
    found = []
    for tag, cells in by_vt.items():
        if not cells:
            found.append(f"no {VTS[tag]} cells were read")
            continue
        caught = collections.Counter(rule for rules in cells.values() for rule in rules)
        found += [f"rule '{rule}' withdraws no {VTS[tag]} cell" for rule, _ in RULES if not caught[rule]]
        for base in MUST_WITHDRAW + MUST_KEEP:
            name = f"{base}_ASAP7_75t_{tag}"
            if name not in cells:
                found.append(f"{name} is missing from the kit")
            elif bool(cells[name]) == (base in MUST_KEEP):
                found.append(f"{name} is {'withdrawn' if cells[name] else 'approved'}, against the rules' intent")
    return found


def write(folder, by_vt):
    folder.mkdir(parents=True, exist_ok=True)
    approved = sorted(name for cells in by_vt.values() for name, rules in cells.items() if not rules)
    withdrawn = sorted(name for cells in by_vt.values() for name, rules in cells.items() if rules)
    (folder / "approved.txt").write_text("\n".join(approved) + "\n")
    (folder / "withdrawn.txt").write_text("\n".join(withdrawn) + "\n")
    lines = ["# Withdrawn cells of the installed kit, written by flow/approved_cells.py", "set withdrawn_cells {"]
    lines += [f"    {name}" for name in withdrawn] + ["}"]
    (folder / "withdrawn.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--corner", default="SS", help="the corner whose Liberty files give the names")
    parser.add_argument("--names", type=Path, help="a list of cell names, one a line, in place of the kit's files")
    parser.add_argument("--out", type=Path, required=True, help="folder for approved.txt, withdrawn.txt and withdrawn.tcl")
    arguments = parser.parse_args()

    if arguments.names:
        names = set(arguments.names.read_text().split())
    else:
        names = read_names(kit_sources(arguments.platform, arguments.corner))
    by_vt = classify(names)

    # A cell can fall under two rules, so the rules' counts add up to more than the total.
    for tag, cells in by_vt.items():
        caught = collections.Counter(rule for rules in cells.values() for rule in rules)
        detail = ", ".join(f"{rule} {caught[rule]}" for rule, _ in RULES)
        total = sum(1 for rules in cells.values() if rules)
        print(f"{VTS[tag]}: {total} of {len(cells)} cells withdrawn ({detail})")

    # Lists of an earlier kit must not outlive a failed run.
    problems = faults(by_vt)
    if problems:
        for problem in problems:
            print(f"approved_cells: {problem}", file=sys.stderr)
        for name in ("approved.txt", "withdrawn.txt", "withdrawn.tcl"):
            (arguments.out / name).unlink(missing_ok=True)
        return 1
    write(arguments.out, by_vt)
    return 0


if __name__ == "__main__":
    sys.exit(main())

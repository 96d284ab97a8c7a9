#!/usr/bin/env python3
"""Withdrawn instances and SLVT share of gate netlists and placed DEF files."""

import argparse
import collections
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "integer", "genvar"}


class Unreadable(Exception):
    pass


def without_comments(text):
    """The text without comments, attributes and compiler directives."""
    text = re.sub(r"(\\\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", lambda match: match[1] or " ", text, flags=re.S)
    return re.sub(r"^\s*`.*$", " ", text, flags=re.M)


def statements(body):
    """Token lists of the statements of a module body; escaped names may hold a semicolon."""
    found, current = [], []
    for token in TOKEN.findall(body):
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise Unreadable(f"text after the last statement: {' '.join(current[:6])}")
    return found


def read_netlist(path):
    """{module: Counter of instantiated types}, in the order of the file."""
    text = without_comments(path.read_text(errors="replace"))
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, rest = match[1], match[2]
        header_end = rest.find(";")
        if header_end < 0:
            raise Unreadable(f"module {name} has no header")
        cells = collections.Counter()
        for words in statements(rest[header_end + 1:]):
            if not words or words[0] in DECLARATIONS:
                continue
            cell = words[0]
            at = 1
            if words[at:at + 2] == ["#", "("]:
                depth = 0
                for at in range(at + 1, len(words)):
                    depth += {"(": 1, ")": -1}.get(words[at], 0)
                    if depth == 0:
                        break
                at += 1
            if len(words) < at + 2 or not re.match(r"\\\S+|[A-Za-z_]", words[at]) or "(" not in words[at + 1:at + 6]:
                raise Unreadable(f"module {name}: cannot read the statement '{' '.join(words[:8])}'")
            cells[cell.lstrip("\\")] += 1
        modules[name.lstrip("\\")] = cells
    if not modules:
        raise Unreadable("no module")
    if re.sub(r"\bmodule\b.*?\bendmodule\b", "", text, flags=re.S).strip():
        raise Unreadable("text outside the modules")
    return modules


def read_def(path):
    """(design, Counter of component masters) of a DEF file."""
    text = path.read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise Unreadable("no DESIGN or COMPONENTS section")
    cells = collections.Counter()
    for entry in section[2].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"cannot read the component '{' '.join(words[:4])}'")
        cells[words[2]] += 1
    if sum(cells.values()) != int(section[1]):
        raise Unreadable(f"COMPONENTS says {section[1]}, the section holds {sum(cells.values())}")
    return design[1], cells


def flat_counts(modules):
    """Instances of each leaf type under the one top module, through every level of hierarchy."""
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"expected one top module, found {len(tops)}: {' '.join(tops[:4])}")
    totals = collections.Counter()

    def visit(name, times, path):
        if name in path:
            raise Unreadable(f"module {name} instantiates itself")
        for cell, count in modules[name].items():
            if cell in modules:
                visit(cell, times * count, path | {name})
            else:
                totals[cell] += times * count

    visit(tops[0], 1, frozenset())
    return tops[0], totals


def judge(path, approved, withdrawn, macros, slvt_limit):
    """(passed, line) for one netlist."""
    try:
        top, totals = read_def(path) if path.suffix == ".def" else flat_counts(read_netlist(path))
    except (Unreadable, OSError) as error:
        return False, f"{path}: not checked: {error}"
    unknown = sorted(cell for cell in totals if cell not in approved and cell not in withdrawn and cell not in macros)
    banned = {cell: count for cell, count in totals.items() if cell in withdrawn}
    # Fill, taps and decaps count as withdrawn where they are, but not toward the SLVT share.
    cells = {cell: count for cell, count in totals.items()
             if (cell in approved or cell in withdrawn) and not cell.startswith(("FILLER", "DECAP", "TAPCELL"))}
    total = sum(cells.values())
    by_vt = collections.Counter()
    for cell, count in cells.items():
        by_vt[cell.rpartition("_")[2]] += count
    blocks = sum(count for cell, count in totals.items() if cell in macros)
    if not total:
        return False, f"{path}: {top} holds no standard cell"
    share = 100.0 * by_vt["SL"] / total
    line = (f"{path}: {top}, {total} cells (SLVT {share:.1f}%, LVT {100.0 * by_vt['L'] / total:.1f}%, "
            f"RVT {100.0 * by_vt['R'] / total:.1f}%), {blocks} macros, {sum(banned.values())} withdrawn")
    problems = []
    if unknown:
        problems.append(f"cells in neither list: {' '.join(unknown[:6])}")
    if banned:
        problems.append("withdrawn: " + ", ".join(f"{cell} x{count}" for cell, count in sorted(banned.items())))
    if share > slvt_limit:
        problems.append(f"SLVT {share:.1f}% is over {slvt_limit:g}%")
    return not problems, line + "".join(f"\n  FAIL {problem}" for problem in problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--approved", type=Path, required=True)
    parser.add_argument("--withdrawn", type=Path, required=True)
    parser.add_argument("--macro", action="append", default=[], help="a macro or hardened block that may stand in a netlist")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("netlists", type=Path, nargs="+")
    arguments = parser.parse_args()

    approved = set(arguments.approved.read_text().split())
    withdrawn = set(arguments.withdrawn.read_text().split())
    if not approved or not withdrawn:
        print("count_withdrawn: the approved or withdrawn list is empty", file=sys.stderr)
        return 1
    failed = 0
    for path in arguments.netlists:
        passed, line = judge(path, approved, withdrawn, set(arguments.macro), arguments.slvt_max)
        print(line)
        failed += not passed
    if failed:
        print(f"count_withdrawn: {failed} of {len(arguments.netlists)} netlists fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

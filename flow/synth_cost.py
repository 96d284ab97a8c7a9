#!/usr/bin/env python3
"""Cells, area and slack of the approved-list netlists against whole-kit ones."""

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from approved_cells import RULES, SUFFIX  # noqa: E402
from count_withdrawn import Unreadable, flat_counts, read_netlist  # noqa: E402

FIGURES = ("cells", "area", "worst slack", "total negative slack", "estimated slack")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        for name, area in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)", text, re.M):
            areas[name] = float(area)
    if not areas:
        raise Unreadable("no cell area in the Liberty files")
    return areas


def read_figures(path):
    """A run's own figures; the estimate lists a path a clock and port group, and the least slack counts."""
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition("\t")
        figures[name] = min(float(value), figures.get(name, float("inf")))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Unreadable(f"{path} lacks {', '.join(missing)}")
    return figures


def rules_of(name):
    match = SUFFIX.match(name)
    rules = [rule for rule, catches in RULES if catches(match[1])] if match else []
    return rules or ["other"]


def build(folder, areas, withdrawn):
    """Figures of one synthesis run: its own report's and the netlist's standard cells."""
    _, totals = flat_counts(read_netlist(folder / "synth.v"))
    cells = {cell: count for cell, count in totals.items() if cell in areas}
    unknown = sorted(cell for cell in totals if cell not in areas and not cell.startswith(("fake", "lre_")))
    if unknown:
        raise Unreadable(f"{folder}/synth.v: cells without a Liberty area: {' '.join(unknown[:5])}")
    banned = collections.Counter()
    for cell, count in cells.items():
        if cell in withdrawn:
            banned["all"] += count
            for rule in rules_of(cell):
                banned[rule] += count
    return {
        "report": read_figures(folder / "synth_figures.tsv"),
        "cells": sum(cells.values()),
        "area": sum(areas[cell] * count for cell, count in cells.items()),
        "banned": banned,
        "by_type": cells,
    }


def by_function(cells):
    """Instances by cell function, every drive and Vt together (NAND2x1p5 and NAND2x2 are NAND2)."""
    counts = collections.Counter()
    for cell, count in cells.items():
        counts[re.sub(r"(x\d+(p\d+)?f?|xp\d+)?(DC)?_ASAP7_75t_\w+$", "", cell)] += count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--withdrawn", type=Path, required=True)
    parser.add_argument("--lib", type=Path, action="append", default=[], help="a standard-cell Liberty file")
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "APPROVED", "WHOLE_KIT"),
                        help="a level and the folders of its two synthesis runs")
    arguments = parser.parse_args()
    if not arguments.level:
        parser.error("no --level given")

    try:
        areas = liberty_areas(arguments.lib)
        withdrawn = set(arguments.withdrawn.read_text().split())
        if not withdrawn:
            raise Unreadable(f"{arguments.withdrawn} is empty")
        runs = [(name, build(Path(approved), areas, withdrawn), build(Path(whole), areas, withdrawn))
                for name, approved, whole in arguments.level]
    except (Unreadable, OSError, ValueError) as error:
        print(f"synth_cost: {error}", file=sys.stderr)
        return 1

    print("Approved list against the whole kit, by synthesis alone. The estimated slack is the synthesis")
    print("tool's estimate of the layout, the other two are on ideal clocks before any repair.")
    print()
    print(f"{'level':14} {'build':10} {'std cells':>10} {'area um2':>10} {'est. ps':>8} {'WNS ps':>8} {'TNS ns':>8} "
          f"{'withdrawn':>10}")
    for name, approved, whole in runs:
        for label, run in (("approved", approved), ("whole kit", whole)):
            report = run["report"]
            print(f"{name:14} {label:10} {run['cells']:>10} {run['area']:>10.1f} {report['estimated slack']:>8.1f} "
                  f"{report['worst slack']:>8.1f} {report['total negative slack'] / 1000:>8.2f} "
                  f"{run['banned']['all']:>10}")
        difference = {key: approved["report"][key] - whole["report"][key] for key in FIGURES}
        print(f"{name:14} {'difference':10} {approved['cells'] - whole['cells']:>+10} "
              f"{approved['area'] - whole['area']:>+10.1f} {difference['estimated slack']:>+8.1f} "
              f"{difference['worst slack']:>+8.1f} {difference['total negative slack'] / 1000:>+8.2f} "
              f"{100 * (approved['area'] / whole['area'] - 1):>+9.1f}% area")
        if approved["banned"]:
            print(f"  FAIL the approved-list netlist holds withdrawn cells: {dict(approved['banned'])}")
    print()
    print("Withdrawn cells that the whole-kit synthesis chose, by rule (a cell under two rules counts in both)")
    for name, _, whole in runs:
        detail = ", ".join(f"{rule} {count}" for rule, count in sorted(whole["banned"].items()) if rule != "all")
        print(f"  {name}: {detail or 'none'}")
    print()
    print("Largest changes by cell function (approved minus whole kit)")
    for name, approved, whole in runs:
        change = by_function(approved["by_type"])
        change.subtract(by_function(whole["by_type"]))
        largest = sorted(change.items(), key=lambda item: -abs(item[1]))[:10]
        print(f"  {name}: " + ", ".join(f"{function} {count:+d}" for function, count in largest if count))
    return 1 if any(approved["banned"] for _, approved, _ in runs) else 0


if __name__ == "__main__":
    sys.exit(main())

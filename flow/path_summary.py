#!/usr/bin/env python3
"""One line for each failing path of a timer's JSON report (report_checks -format json)."""

import argparse
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|INV)")


def summary(check):
    clock_path = check.get("source_clock_path") or []
    data_path = check["source_path"]
    launch = clock_path[-1]["arrival"] if clock_path else 0.0
    cells = []
    cell_time = 0.0
    wire_time = 0.0
    wire_length = 0.0
    for previous, pin in zip(data_path, data_path[1:]):
        step = pin["arrival"] - previous["arrival"]
        if pin.get("instance") and pin.get("instance") == previous.get("instance"):
            cell_time += step
            cells.append(pin["cell"])
        else:
            wire_time += step
            wire_length += abs(pin["x"] - previous["x"]) + abs(pin["y"] - previous["y"])
    logic = [cell for cell in cells if not BUFFER.match(cell)]
    return {
        "group": check["path_group"],
        "slack": check["slack"] * 1e12,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "launch": launch * 1e12,
        "clock_to_output": (data_path[0]["arrival"] - launch) * 1e12,
        "depth": len(logic),
        "buffers": len(cells) - len(logic),
        "cell_ps": cell_time * 1e12,
        "wire_ps": wire_time * 1e12,
        "wire_um": wire_length * 1e6,
        "cells": " ".join(cell.split("_ASAP7")[0] for cell in logic),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{args.report}: {error}")

    columns = ["group", "slack", "start", "end", "launch", "clock_to_output", "depth", "buffers", "cell_ps",
               "wire_ps", "wire_um", "cells"]
    print("\t".join(columns))
    worst = {}
    for check in checks:
        line = summary(check)
        worst.setdefault(line["group"], []).append(line["slack"])
        print("\t".join(f"{line[c]:.1f}" if isinstance(line[c], float) else str(line[c]) for c in columns))
    for group, slacks in sorted(worst.items()):
        print(f"# {group}: {len(slacks)} failing paths listed, worst {min(slacks):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

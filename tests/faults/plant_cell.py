#!/usr/bin/env python3
"""Swaps the first instance of one cell for another in a netlist, in place."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("cell", help="the cell of the instance to swap")
    parser.add_argument("planted", help="the cell it becomes, with the same pin names")
    args = parser.parse_args()

    text = args.netlist.read_text()
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+)(\S+)", re.M)
    match = pattern.search(text)
    if match is None:
        print(f"plant_cell: {args.netlist} has no {args.cell}", file=sys.stderr)
        return 1
    text = text[:match.start()] + f"{match[1]}{args.planted}{match[2]}{match[3]}" + text[match.end():]
    args.netlist.write_text(text)
    print(f"plant_cell: {match[3]} in {args.netlist} is now a {args.planted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

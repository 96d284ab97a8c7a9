#!/usr/bin/env python3
"""Turns or moves one partition in a top-level DEF, in place."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("instance", help="a partition instance, such as u_part1")
    parser.add_argument("--orient", help="the new DEF orientation, such as FN")
    parser.add_argument("--east", type=float, default=0.0, help="um to move the partition east")
    args = parser.parse_args()

    text = args.def_file.read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    pattern = re.compile(rf"^(\s*- {re.escape(args.instance)} lre_partition \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)"
                         r"( \) )(\S+)", re.M)
    match = pattern.search(text)
    if match is None:
        print(f"move_partition: {args.def_file} places no partition {args.instance}", file=sys.stderr)
        return 1
    x = int(match[2]) + round(args.east * scale)
    orient = args.orient or match[5]
    text = text[:match.start()] + f"{match[1]}{x} {match[3]}{match[4]}{orient}" + text[match.end():]
    args.def_file.write_text(text)
    print(f"move_partition: {args.instance} now at x {x / scale:.3f} um, {orient}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

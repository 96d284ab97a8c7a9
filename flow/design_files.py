#!/usr/bin/env python3
"""Writes the RTL file lists of design.json and designs/lre_partition.json from the rtl folders."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {
    "design.json": ["rtl/common", "rtl/part", "rtl/top"],
    "designs/lre_partition.json": ["rtl/common", "rtl/part"],
}


def ordered(folders):
    """SystemVerilog files of the folders, packages ahead of the rest, since the simulator reads them in order."""
    found = []
    for folder in folders:
        paths = sorted((ROOT / folder).glob("*.sv"))
        packages = [path for path in paths if re.search(r"^\s*package\s+\w+", path.read_text(errors="replace"), re.M)]
        found += [str(path.relative_to(ROOT)) for path in packages + [path for path in paths if path not in packages]]
    return found


def dumped(value, indent=0):
    """JSON with short values on one line."""
    flat = json.dumps(value)
    if len(flat) + indent <= 100 or not isinstance(value, (dict, list)):
        return flat
    inner = " " * (indent + 2)
    if isinstance(value, dict):
        items = [f"{inner}{json.dumps(key)}: {dumped(item, indent + 2)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + " " * indent + "}"
    return "[\n" + ",\n".join(inner + dumped(item, indent + 2) for item in value) + "\n" + " " * indent + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a list differs from the folders, and write nothing")
    parser.add_argument("--list", metavar="JSON", help="print the files that this design JSON lists, one a line")
    parser.add_argument("--bench", metavar="JSON", help="print the bench files, the RTL files and the simulation models of the macros")
    arguments = parser.parse_args()

    if arguments.list:
        print("\n".join(json.loads((ROOT / arguments.list).read_text())["files"]))
        return 0

    # Bench file list for a simulator run outside sign-off
    if arguments.bench:
        design = json.loads((ROOT / arguments.bench).read_text())
        models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/models").glob("*.sv"))
        print("\n".join(design["bench"]["files"] + design["files"] + models))
        return 0

    stale = []
    for name, folders in LEVELS.items():
        path = ROOT / name
        design = json.loads(path.read_text())
        files = ordered(folders)
        if design.get("files") == files:
            continue
        stale.append(name)
        if not arguments.check:
            design["files"] = files
            path.write_text(dumped(design) + "\n")
            print(f"{name}: {len(files)} files")
    if arguments.check and stale:
        print(f"design_files: the file lists of {', '.join(stale)} differ from the rtl folders; run make design-files", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the file list of the top bench on the routed netlists, with the port probe bound into each partition."""

import argparse
import sys
from pathlib import Path

from scan_shift import CheckError, Library, read_modules, write_vt_cells

PARTITIONS = [f"u_part{number}" for number in range(4)]

# Pins that tb/lre_port_probe.sv binds by name
PROBE_PINS = {"core_clk": ("input", None, None), "base_valid": ("input", None, None),
              "base_ready": ("output", None, None), "base_data": ("input", 31, 0),
              "base_last": ("input", None, None)}


def load(args):
    library = Library(args.cells, args.model)
    partitions = read_modules(args.partition)
    if args.partition_module not in partitions:
        raise CheckError(f"{args.partition} holds no module {args.partition_module}")
    partition = partitions[args.partition_module]
    library.blocks[partition.name] = partition
    for pin, declaration in PROBE_PINS.items():
        if partition.ports.get(pin) != declaration:
            raise CheckError(f"{partition.name} has no port {pin} as the probe expects it "
                             f"({partition.ports.get(pin)}, expected {declaration})")

    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise CheckError(f"{args.netlist} holds no module {args.top}")
    top = modules[args.top]
    found = sorted(name for name, (cell, _) in top.instances.items() if cell == partition.name)
    if found != PARTITIONS:
        raise CheckError(f"{top.name} holds the partitions {', '.join(found) or 'none'}, "
                         f"expected {', '.join(PARTITIONS)}")

    used = set()
    for definition in (top, partition):
        for instance, (cell, _) in definition.instances.items():
            if not library.known(cell):
                raise CheckError(f"{definition.name}: {instance} is a {cell}, which has no model")
            used.add(cell)
    return library, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--top", default="lre_top")
    parser.add_argument("--partition", required=True, help="netlist of the partition")
    parser.add_argument("--partition-module", default="lre_partition")
    parser.add_argument("--cells", action="append", default=[], help="a Verilog file of kit cell models")
    parser.add_argument("--model", action="append", default=[], help="a simulation model of a macro")
    parser.add_argument("--bench", action="append", default=[], help="a bench file, the probe among them")
    parser.add_argument("--out", required=True, help="folder of the file list")
    args = parser.parse_args()

    try:
        if not args.bench:
            raise CheckError("no bench file was given")
        for path in args.bench:
            if not Path(path).is_file():
                raise CheckError(f"can't read {path}")
        library, used = load(args)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        write_vt_cells(out / "vt_cells.v", library, used)
        files = args.cells + [out / "vt_cells.v"] + args.model + [args.partition, args.netlist] + args.bench
        (out / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    except CheckError as error:
        print(f"GATE PROBE FAIL: {error}", file=sys.stderr)
        return 1
    print(f"wrote {out / 'files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the scan description of a level for hand-off, from its netlist and chain order."""

import argparse
import sys
from pathlib import Path

from scan_shift import SHIFT_PERIOD_NS, CheckError, level_chains, load


def order_lines(label, chains):
    lines = []
    for chain in sorted(chains):
        for position, (kind, instance) in enumerate(chains[chain]):
            lines.append(f"{label}\t{chain}\t{position}\t{kind}\t{instance}")
    return lines


def describe(level, chains, holds, scan_enable):
    name = level.module.name
    held = ", ".join(f"{port} at {value[-1]}" for port, value in sorted(holds.items()))
    lines = [
        f"# {name} scan chains, written by flow/scan_description.py from the routed netlist",
        "# and the chain order of placement",
        "#",
        f"# Shift with {scan_enable} at 1{', ' + held if held else ''}, and each chain's clock at",
        f"# {1000.0 / SHIFT_PERIOD_NS:g} MHz. A bit enters at scan_in on a rising edge and leaves at scan_out",
        "# after as many rising edges as the chain has flops (its length). Each flop takes SI",
        "# and drives the chain from QN, so a bit comes out inverted when the length is odd.",
        "# A lockup latch takes D and drives Q while its clock is low and adds no cycle.",
    ]
    if all(not chain["elements"][-1][2] for chain in chains):
        lines += ["# Every chain ends in one, so scan_out moves half a cycle after the last flop's edge."]
    lines += [
        "#",
        "# chain\tnumber\tclock\tscan_in\tscan_out\tlength\tinverted\tlockup latches",
    ]
    for chain in chains:
        number = chain["number"]
        latches = ["/".join(path) for path, _, is_flop, *_ in chain["elements"] if not is_flop]
        inverted = "yes" if chain["flops"] % 2 else "no"
        lines.append(f"chain\t{number}\t{chain['clock']}\tscan_in[{number}]\tscan_out[{number}]\t{chain['flops']}\t"
                     f"{inverted}\t{' '.join(latches)}")

    # Order of the level, then of each block it passes through
    lines += ["#", "# order\tchain\tposition\tkind\tinstance"]
    for block_name in sorted(level.blocks):
        lines.append(f"# A partition element stands for {block_name}'s chain of the same number, listed below.")
    lines += order_lines("order", level.chains)
    for block_name, block in sorted(level.blocks.items()):
        lines += ["#", f"# {block_name}\tchain\tposition\tkind\tinstance"]
        lines += order_lines(block_name, block.chains)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True, help="chain order of the level (scan_chains.tsv)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE:NETLIST:CHAINS",
                        help="a hardened block whose own chains the level's chains pass through")
    parser.add_argument("--cells", action="append", default=[], help="a Verilog file of kit cell models")
    parser.add_argument("--model", action="append", default=[], help="a simulation model of a macro")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held during the shift, such as a reset")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True, help="the description file")
    args = parser.parse_args()

    try:
        _, level, _, _ = load(args)
        holds = {}
        for entry in args.hold:
            name, _, value = entry.partition("=")
            if level.module.ports.get(name, ("",))[0] != "input" or value not in ("0", "1"):
                raise CheckError(f"--hold {entry}: {level.module.name} has no input {name}, or the value is not 0 or 1")
            holds[name] = f"1'b{value}"
        chains = level_chains(level, holds, args.scan_enable)
        text = describe(level, chains, holds, args.scan_enable)
    except CheckError as error:
        print(f"scan description: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    print(f"wrote {args.out}: {len(chains)} chains of {min(c['flops'] for c in chains)} to "
          f"{max(c['flops'] for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Faulty copies of a partition netlist and chain file, each of which the scan shift check must fail."""

import argparse
import re
import sys
from pathlib import Path

# Two neighbouring flops of chain 2 trade places. The chain keeps its length
# and polarity, so only the element check can see it.
SWAP_CHAIN = 2
SWAP_POSITION = 100

# A flop of chain 5 takes the scan input of the flop before it, which drops
# that flop from the chain, so scan_out runs one cycle early and inverted.
SKIP_CHAIN = 5
SKIP_POSITION = 200

# A flop of chain 7 has its scan input on a net that nothing drives, so an
# unknown value reaches scan_out.
OPEN_CHAIN = 7
OPEN_POSITION = 300
OPEN_NET = "scan_fault_open"

# The chain file names a flop of chain 3 that the netlist doesn't hold.
MISSING_CHAIN = 3
MISSING_POSITION = 50


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, position, kind, instance = line.split("\t")
        chains.setdefault(int(chain), []).append((kind, instance.strip()))
    return chains


def scan_input(text, instance):
    block = re.search(r"^\s*[A-Za-z_][\w$]*\s+\\?" + re.escape(instance) + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not block:
        raise SystemExit(f"{instance} is not in the netlist")
    pin = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, block.start(1), block.end(1))
    if not pin:
        raise SystemExit(f"{instance} has no SI pin")
    return pin.start(1), pin.end(1), pin.group(1)


def connect(text, changes):
    """Text with the SI pins of the instances moved to the given nets."""
    edits = sorted(((*scan_input(text, instance)[:2], net) for instance, net in changes), reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    return text


def flops(chains, chain, first, count):
    elements = chains[chain][first:first + count]
    if len(elements) != count or any(kind != "flop" for kind, _ in elements):
        raise SystemExit(f"chain {chain} has no {count} flops from position {first}")
    return [instance for _, instance in elements]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the partition's netlist")
    parser.add_argument("--chains", required=True, help="the partition's scan_chains.tsv")
    parser.add_argument("--out", required=True, help="folder of the faulty copies")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = read_chains(args.chains)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    first, second, third = flops(chains, SWAP_CHAIN, SWAP_POSITION, 3)
    nets = {instance: scan_input(text, instance)[2] for instance in (first, second, third)}
    swapped = connect(text, [(second, nets[first]), (first, nets[third]), (third, nets[second])])
    (out / "swap.v").write_text(swapped)
    print(f"swap: chain {SWAP_CHAIN} positions {SWAP_POSITION} and {SWAP_POSITION + 1} trade places")

    before, flop = flops(chains, SKIP_CHAIN, SKIP_POSITION - 1, 2)
    skipped = connect(text, [(flop, scan_input(text, before)[2])])
    (out / "skip.v").write_text(skipped)
    print(f"skip: chain {SKIP_CHAIN} position {SKIP_POSITION} takes the scan input of position {SKIP_POSITION - 1}")

    flop, = flops(chains, OPEN_CHAIN, OPEN_POSITION, 1)
    if re.search(r"\b" + OPEN_NET + r"\b", text):
        raise SystemExit(f"the netlist already has a net {OPEN_NET}")
    (out / "open.v").write_text(connect(text, [(flop, OPEN_NET)]))
    print(f"open: chain {OPEN_CHAIN} position {OPEN_POSITION} has its scan input on the undriven net {OPEN_NET}")

    flop, = flops(chains, MISSING_CHAIN, MISSING_POSITION, 1)
    lines = Path(args.chains).read_text().splitlines(keepends=True)
    row = f"{MISSING_CHAIN}\t{MISSING_POSITION}\tflop\t{flop}"
    index = next(index for index, line in enumerate(lines) if line.rstrip("\n") == row)
    lines[index] = f"{MISSING_CHAIN}\t{MISSING_POSITION}\tflop\t{flop}_missing\n"
    (out / "missing.tsv").write_text("".join(lines))
    print(f"missing: chain {MISSING_CHAIN} position {MISSING_POSITION} names a flop that the netlist doesn't hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())

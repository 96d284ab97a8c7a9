#!/usr/bin/env python3
"""Faulty copy of the top netlist, with one base_data bit of one partition port inverted."""

import argparse
import re
import sys
from pathlib import Path

# Bit 9 lies above the header's tag, so the probe must find the fault by comparing the data
# of the first beat that partition 2 takes.
PARTITION = "u_part2"
BIT = 9
WIDTH = 32
INVERTED_NET = "gate_probe_fault_inverted"
INVERTER = "INVx1_ASAP7_75t_R"

NET = r"(\\\S+\s|[^\s,{}()]+)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--out", required=True, help="the faulty copy")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if re.search(r"\b" + INVERTED_NET + r"\b", text):
        raise SystemExit(f"the netlist already has a net {INVERTED_NET}")

    # Net of the bit in the partition's port
    instance = re.search(r"^\s*lre_partition\s+" + PARTITION + r"\s*\(", text, re.M)
    if not instance:
        raise SystemExit(f"the netlist has no lre_partition {PARTITION}")
    port = re.compile(r"\.base_data\(\s*\{(.*?)\}\s*\)", re.S).search(text, instance.end())
    if not port or text.find(";", instance.end(), port.start()) >= 0:
        raise SystemExit(f"{PARTITION} has no base_data connection as a concatenation")
    nets = list(re.finditer(NET, port.group(1)))
    if len(nets) != WIDTH:
        raise SystemExit(f"{PARTITION} base_data has {len(nets)} nets, expected {WIDTH}")
    bit = nets[WIDTH - 1 - BIT]
    source = bit.group(1).strip()
    start = port.start(1) + bit.start(1)
    end = port.start(1) + bit.end(1)
    text = text[:start] + INVERTED_NET + text[end:]

    # Inverter between the top's logic and the port
    declaration = re.compile(r"^\s*wire\s", re.M).search(text)
    close = text.rfind("endmodule")
    if not declaration or close < 0:
        raise SystemExit("the netlist has no wire declaration or no endmodule")
    source_reference = source + " " if source.startswith("\\") else source
    text = (text[:declaration.start()] + f" wire {INVERTED_NET};\n" + text[declaration.start():close]
            + f" {INVERTER} gate_probe_fault (.A({source_reference}),\n    .Y({INVERTED_NET}));\n"
            + text[close:])

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{PARTITION} base_data[{BIT}] ({source}) inverted in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

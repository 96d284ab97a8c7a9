#!/usr/bin/env python3
"""Buffers that the layout added to a level's data and clock paths, counted by the pins that they reach."""

import argparse
import collections
import re
import sys
from pathlib import Path

from block_figures import Unreadable, netlist_instances, plain, read_chains

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
LATCH = re.compile(r"^(DLL|DHL)")
BLOCK_CLOCK_PIN = re.compile(r"clk", re.I)
PARTITION_SCAN_INPUT = "scan_in"
PARTITION_SCAN_ENABLE = "scan_en"
CLASSES = ("shift", "scan enable", "functional", "macro", "partition", "port", "mixed")

# Origin by name, for the cross-check against a count by name
ORIGINS = [
    ("hold", re.compile(r"^hold\d")),
    ("eco", re.compile(r"^eco_")),
    ("ports", re.compile(r"^(input|output)_?\d")),
    ("rebuffer", re.compile(r"^rebuffer\d")),
    ("tree builder", re.compile(r"^(clkbuf_|clkload)")),
    ("clock delay", re.compile(r"^clock_\w*_delay")),
    ("clock structure", re.compile(r"^clock_")),
]
ORIGIN_NAMES = [name for name, _ in ORIGINS] + ["other"]

# SRAM pins by kind
MACRO_PINS = [
    ("address", re.compile(r"addr")),
    ("write data", re.compile(r"^(wd|wdata|din|data_in)")),
    ("write mask", re.compile(r"mask")),
    ("write enable", re.compile(r"^(we|wen)(_|$)")),
    ("read enable", re.compile(r"^(re|ren)(_|$)")),
    ("chip enable", re.compile(r"^(ce|cen|csb|cs)(_|$)")),
]


def origin_of(name):
    for origin, pattern in ORIGINS:
        if pattern.match(name):
            return origin
    return "other"


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_lefs(paths):
    """{master: (class, {pin: (direction, use)})}"""
    masters = {}
    for path in paths:
        text = path.read_text(errors="replace")
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", match[2], re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match[2], re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin[2])
                use = re.search(r"\bUSE\s+(\w+)", pin[2])
                pins[plain(pin[1])] = (direction[1] if direction else "", use[1] if use else "SIGNAL")
            masters[match[1]] = (kind[1] if kind else "", pins)
            found += 1
        if not found:
            raise Unreadable(f"{path}: no MACRO")
    return masters


def read_def(path):
    """Components, port directions and net terminals, read line by line because a routed DEF is large."""
    components = {}
    ports = {}
    nets = {}
    expected = {}
    section = None
    statement = []
    net = None
    head = False
    terminal = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with path.open(errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                start = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", line)
                if start:
                    section = start[1]
                    expected[section] = int(start[2])
                continue
            if line.startswith("END "):
                if line.split()[1] != section or statement or net is not None:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # Nets: the terminals come first, then the routes, which are skipped
            if section == "NETS":
                if net is None:
                    words = line.split(None, 2)
                    if not words:
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise Unreadable(f"{path}:{number}: cannot read the net line '{line.strip()[:60]}'")
                    net = plain(words[1])
                    if net in nets:
                        raise Unreadable(f"{path}:{number}: net {net} is given twice")
                    nets[net] = []
                    head = True
                    line = words[2] if len(words) > 2 else ""
                if head:
                    position = 0
                    while True:
                        match = terminal.match(line, position)
                        if not match:
                            break
                        nets[net].append((plain(match[1]), plain(match[2])))
                        position = match.end()
                    rest = line[position:].strip()
                    if rest and rest[0] not in "+;":
                        raise Unreadable(f"{path}:{number}: cannot read the terminals of net {net}: '{rest[:60]}'")
                    if rest:
                        head = False
                if not head and line.rstrip().endswith(";"):
                    net = None
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"{path}:{number}: cannot read the {section} entry '{' '.join(words[:4])}'")
            name = plain(words[1])
            if section == "COMPONENTS":
                if name in components:
                    raise Unreadable(f"{path}:{number}: component {name} is given twice")
                components[name] = words[2]
            else:
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                if not direction:
                    raise Unreadable(f"{path}:{number}: pin {name} has no direction")
                ports[name] = direction[1]

    if section is not None:
        raise Unreadable(f"{path}: {section} has no END")
    for name, table in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if name not in expected:
            raise Unreadable(f"{path}: no {name} section")
        if len(table) != expected[name]:
            raise Unreadable(f"{path}: {name} says {expected[name]}, the section holds {len(table)}")
    if not components:
        raise Unreadable(f"{path}: no component")
    return components, ports, nets


class Level:
    def __init__(self, components, ports, nets, masters, synthesized, partitions, chains):
        self.components = components
        self.masters = masters
        self.partitions = partitions
        self.chains = chains

        missing = sorted({master for master in components.values() if master not in masters})
        if missing:
            raise Unreadable(f"masters in no LEF read: {', '.join(missing[:6])}")

        # The layout adds no flop, so a flop that the netlist lacks means that the files are of two levels
        strangers = sorted(name for name, master in components.items() if FLOP.match(master) and name not in synthesized)
        if strangers:
            raise Unreadable(f"{len(strangers)} flops of the DEF are not in the netlist, such as {strangers[0]}")

        # Drivers and loads of every net
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.pins = collections.defaultdict(dict)
        for net, terminals in nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    if pin not in ports:
                        raise Unreadable(f"net {net} names a port {pin} that PINS lacks")
                    if ports[pin] == "INPUT":
                        self.drivers[net].append((inst, pin))
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                master = components.get(inst)
                if master is None:
                    raise Unreadable(f"net {net} names an instance {inst} that COMPONENTS lacks")
                direction = masters[master][1].get(pin, ("", ""))[0]
                if not direction:
                    raise Unreadable(f"net {net}: {inst} ({master}) has no pin {pin} in the LEF")
                if direction == "OUTPUT":
                    self.drivers[net].append((inst, pin))
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))
                self.pins[inst][pin] = net

        # Added buffers and inverters, and their inputs' drivers
        self.added = {}
        for name, master in components.items():
            if name in synthesized or not (BUFFER.match(master) or INVERTER.match(master)):
                continue
            if not {"A", "Y"} <= set(masters[master][1]):
                raise Unreadable(f"{name} ({master}) has no A and Y pins in the LEF")
            net = self.pins[name].get("A")
            if net is None:
                raise Unreadable(f"added cell {name} has no input net")
            if not self.drivers[net]:
                raise Unreadable(f"net {net} has no driver and reaches added cell {name}")
            if len(self.drivers[net]) > 1:
                raise Unreadable(f"net {net} has {len(self.drivers[net])} drivers and reaches added cell {name}")
            self.added[name] = master
        self.end_memo = {}
        self.cone_memo = {}

    def output_loads(self, name):
        net = self.pins[name].get("Y")
        return self.loads[net] if net is not None else []

    def end_pins(self, name):
        """Pins that a cell's output reaches through added buffers and inverters."""
        if name in self.end_memo:
            return self.end_memo[name]
        stack = [name]
        active = set()
        while stack:
            cell = stack[-1]
            if cell in self.end_memo:
                stack.pop()
                continue
            waiting = [inst for inst, pin in self.output_loads(cell)
                       if inst in self.added and pin == "A" and inst not in self.end_memo]
            if waiting and cell not in active:
                active.add(cell)
                for inst in waiting:
                    if inst in active:
                        raise Unreadable(f"added cells loop through {inst}")
                stack.extend(waiting)
                continue
            found = set()
            for inst, pin in self.output_loads(cell):
                if inst in self.added and pin == "A":
                    found |= self.end_memo[inst]
                else:
                    found.add((inst, pin))
            self.end_memo[cell] = frozenset(found)
            active.discard(cell)
            stack.pop()
        return self.end_memo[name]

    def is_clock_pin(self, inst, pin):
        if inst == "PIN":
            return False
        kind, pins = self.masters[self.components[inst]]
        return pins[pin][1] == "CLOCK" or (kind == "BLOCK" and bool(BLOCK_CLOCK_PIN.search(pin)))

    def classify(self, inst, pin, depth):
        """(class, group) of an end pin on a data path."""
        if inst == "PIN":
            return "port", bus_of(pin)
        master = self.components[inst]
        kind = self.masters[master][0]
        if kind == "BLOCK":
            if master in self.partitions:
                if bus_of(pin) == PARTITION_SCAN_INPUT:
                    return "shift", "partition scan input"
                if bus_of(pin) == PARTITION_SCAN_ENABLE:
                    return "scan enable", "partition scan enable"
                return "partition", f"{master} {bus_of(pin)}"
            for label, pattern in MACRO_PINS:
                if pattern.search(pin):
                    return "macro", f"{master} {label}"
            return "macro", f"{master} {bus_of(pin)}"
        if pin == "SI":
            return "shift", "flop SI"
        if pin == "SE":
            return "scan enable", "flop SE"
        if SEQUENTIAL.match(master):
            if LATCH.match(master) and ("latch", inst) in self.chains:
                return "shift", "lockup latch D"
            return "functional", name_group(inst, depth)
        return "functional", self.cone_group(inst, depth)

    def cone_group(self, inst, depth):
        """Group of the registers, blocks and ports that a logic cell's outputs reach, through logic."""
        groups = set()
        for pin, net in self.pins[inst].items():
            if self.masters[self.components[inst]][1][pin][0] == "OUTPUT":
                groups |= self.net_groups(net, depth)
        return merge_groups(groups)

    def net_groups(self, start, depth):
        # A wide cone is cut to its common level past six groups, to keep the memo small
        limit = 6
        stack = [start]
        active = set()
        while stack:
            net = stack[-1]
            if net in self.cone_memo:
                stack.pop()
                continue
            onward = []
            for inst, pin in self.loads[net]:
                if inst == "PIN" or self.masters[self.components[inst]][0] == "BLOCK" \
                        or SEQUENTIAL.match(self.components[inst]):
                    continue
                onward.extend(output for output_pin, output in self.pins[inst].items()
                              if self.masters[self.components[inst]][1][output_pin][0] == "OUTPUT")
            waiting = [each for each in onward if each not in self.cone_memo and each not in active]
            if waiting and net not in active:
                active.add(net)
                stack.extend(waiting)
                continue
            groups = set()
            for inst, pin in self.loads[net]:
                if inst == "PIN":
                    groups.add(f"port {bus_of(pin)}")
                elif self.masters[self.components[inst]][0] == "BLOCK" or SEQUENTIAL.match(self.components[inst]):
                    groups.add(name_group(inst, depth))
            for each in onward:
                # A net that is still active closes a loop of logic and adds nothing
                groups |= self.cone_memo.get(each, frozenset())
            if len(groups) > limit:
                groups = {merge_groups(groups)}
            self.cone_memo[net] = frozenset(groups)
            active.discard(net)
            stack.pop()
        return self.cone_memo[start]


def name_group(inst, depth):
    name = re.sub(r"\$.*$", "", inst)
    parts = name.split(".")
    parts[-1] = re.sub(r"(\[\d+\])+$", "", parts[-1])
    if re.fullmatch(r"_\d+_", parts[0]):
        return "unnamed"
    return ".".join(parts[:depth])


def merge_groups(groups):
    """One group for several: their common hierarchy, or 'several groups'."""
    groups = sorted(groups)
    if not groups:
        return "no register"
    if len(groups) == 1:
        return groups[0]
    split = [group.split(".") for group in groups]
    common = []
    for parts in zip(*split):
        if len(set(parts)) != 1:
            break
        common.append(parts[0])
    return ".".join(common) + ".*" if common else "several groups"


def pairs_of_inverters(level):
    """Added inverters in series, paired from the head of each run; the odd one at a run's end stays alone."""
    following = {}
    for name, master in level.added.items():
        if not INVERTER.match(master):
            continue
        loads = level.output_loads(name)
        if len(loads) == 1 and loads[0][1] == "A" and INVERTER.match(level.added.get(loads[0][0], "")):
            following[name] = loads[0][0]
    followed = set(following.values())
    pairs = {}
    alone = set()
    for name, master in level.added.items():
        if not INVERTER.match(master) or name in followed:
            continue
        run = [name]
        while run[-1] in following:
            run.append(following[run[-1]])
        for i in range(0, len(run) - 1, 2):
            pairs[run[i]] = run[i + 1]
        if len(run) % 2:
            alone.add(run[-1])
    paired = set(pairs) | set(pairs.values())
    alone |= {name for name, master in level.added.items()
              if INVERTER.match(master) and name not in paired}
    return pairs, alone


def trace(level):
    """Clock cells with their end pins, data units (a buffer or an inverter pair) with theirs, lone inverters
    and unloaded cells."""
    pairs, alone = pairs_of_inverters(level)
    second = set(pairs.values())
    clock = {}
    for name in sorted(level.added):
        ends = level.end_pins(name)
        if any(level.is_clock_pin(inst, pin) for inst, pin in ends):
            clock[name] = ends
    units = []
    unloaded = []
    for name in sorted(level.added):
        if name in clock or name in second or name in alone:
            continue
        cells = [name, pairs[name]] if name in pairs else [name]
        ends = level.end_pins(cells[-1])
        if ends:
            units.append((cells, ends))
        else:
            unloaded.extend(cells)
    return clock, units, sorted(alone - set(clock)), unloaded


def new_row():
    return {"pins": set(), "buffers": 0, "pairs": 0, "origins": collections.Counter()}


def add_row(total, row):
    total["pins"] |= row["pins"]
    total["buffers"] += row["buffers"]
    total["pairs"] += row["pairs"]
    total["origins"].update(row["origins"])


def data_rows(level, units, depth, listed):
    rows = collections.defaultdict(new_row)
    for cells, ends in units:
        classes = collections.defaultdict(set)
        for inst, pin in ends:
            kind, group = level.classify(inst, pin, depth)
            classes[kind].add(group)
        if len(classes) > 1:
            key = ("mixed", " and ".join(sorted(classes)))
        else:
            kind, groups = classes.popitem()
            if kind == "functional":
                key = (kind, merge_groups(groups))
            else:
                key = (kind, groups.pop() if len(groups) == 1 else "several")
        rows[key]["pins"] |= ends
        rows[key]["buffers" if len(cells) == 1 else "pairs"] += 1
        rows[key]["origins"].update(origin_of(cell) for cell in cells)

    # The largest functional groups, then the rest on one row
    def size(key):
        return sum(rows[key]["origins"].values())

    functional = sorted((key for key in rows if key[0] == "functional"), key=lambda key: (-size(key), key[1]))
    folded = functional[listed:]
    if folded:
        rest = new_row()
        for key in folded:
            add_row(rest, rows.pop(key))
        rows[("functional", f"other groups ({len(folded)})")] = rest
    order = sorted(rows, key=lambda key: (CLASSES.index(key[0]), key[1].startswith("other groups"),
                                          -size(key) if key[0] == "functional" else 0, key[1]))
    return [(key, rows[key]) for key in order]


def clock_rows(level, clock):
    """Clock cells by kind. A delay-line buffer's only load is a clock buffer or inverter that has exactly one
    load of its own. The last buffer of a run is taken as its tap, so it goes with the tree."""
    rows = collections.defaultdict(lambda: {"pins": set(), "origins": collections.Counter()})
    for name, ends in clock.items():
        loads = level.output_loads(name)
        delay = False
        if BUFFER.match(level.added[name]) and len(loads) == 1 and loads[0][0] != "PIN" and loads[0][1] == "A":
            master = level.components[loads[0][0]]
            delay = bool(BUFFER.match(master) or INVERTER.match(master)) and len(level.output_loads(loads[0][0])) == 1
        clock_pins = {(inst, pin) for inst, pin in ends if level.is_clock_pin(inst, pin)}
        kind = "clock and data" if clock_pins != ends else "delay line" if delay else "tree"
        rows[kind]["pins"] |= clock_pins
        rows[kind]["origins"][origin_of(name)] += 1
    return [(kind, rows[kind]) for kind in ("tree", "delay line", "clock and data")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the level's DEF of any layout stage")
    parser.add_argument("--synth", type=Path, required=True, help="the synthesized netlist")
    parser.add_argument("--chains", type=Path, help="the scan chain order that the layout wrote")
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened partition")
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels of a register group")
    parser.add_argument("--groups", type=int, default=12, help="functional groups listed before the rest")
    arguments = parser.parse_args()

    try:
        inputs = [arguments.def_file, arguments.synth] + arguments.lef + ([arguments.chains] if arguments.chains else [])
        for path in inputs:
            if not path.is_file():
                raise Unreadable(f"{path}: no such file")
        if not arguments.lef:
            raise Unreadable("no LEF given")
        masters = read_lefs(arguments.lef)
        for name in arguments.partition:
            if masters.get(name, ("",))[0] != "BLOCK":
                raise Unreadable(f"partition {name} is no BLOCK of the LEFs read")
        components, ports, nets = read_def(arguments.def_file)
        synthesized = netlist_instances(arguments.synth)
        chains = read_chains(arguments.chains) if arguments.chains else collections.Counter()
        level = Level(components, ports, nets, masters, synthesized, set(arguments.partition), chains)
        clock, units, alone, unloaded = trace(level)
        rows = data_rows(level, units, arguments.depth, arguments.groups)
    except (Unreadable, OSError) as error:
        print(f"hold_buffers: {arguments.level}: {error}", file=sys.stderr)
        return 1

    print(f"# {arguments.level}: {arguments.def_file}")
    print("note\tEvery buffer (BUF, HB) and inverter (INV, CKINV) that synthesis did not make is traced forward "
          "through the others to the pins that it reaches.")
    print("note\tA data row counts buffers and inverter pairs (an inverter whose only load is another) that reach "
          "no clock pin. One that reaches pins of more than one class is counted once, on a mixed row.")
    print(f"note\tFunctional groups are register and block names cut to {arguments.depth} levels. A logic input "
          "takes the group that its logic reaches, or the level that the groups share.")

    # Data paths
    origin_header = "\t".join(ORIGIN_NAMES)
    print(f"data\tclass\tgroup\tend pins\tbuffers\tinverter pairs\tcells\t{origin_header}")
    total = new_row()
    for (kind, group), row in rows + [(("total", "-"), total)]:
        origins = "\t".join(str(row["origins"][origin]) for origin in ORIGIN_NAMES)
        print(f"data\t{kind}\t{group}\t{len(row['pins'])}\t{row['buffers']}\t{row['pairs']}\t"
              f"{sum(row['origins'].values())}\t{origins}")
        if kind != "total":
            add_row(total, row)

    # Hold buffers
    # The project's hold figure: cells on the data rows that hold repair or the ECO stage added, by class.
    held = collections.Counter()
    for (kind, group), row in rows:
        held[kind] += row["origins"]["hold"] + row["origins"]["eco"]
    classes = "\t".join(f"{kind} {count}" for kind, count in held.items() if count)
    print(f"hold\t{sum(held.values())}\t{classes}")

    # Clock paths
    print(f"clock\tkind\tclock pins\tcells\t{origin_header}")
    for kind, row in clock_rows(level, clock):
        origins = "\t".join(str(row["origins"][origin]) for origin in ORIGIN_NAMES)
        print(f"clock\t{kind}\t{len(row['pins'])}\t{sum(row['origins'].values())}\t{origins}")

    # Count by name
    named = collections.defaultdict(collections.Counter)
    for column, names in (("added", level.added), ("data", [cell for cells, _ in units for cell in cells]),
                          ("clock", clock), ("alone", alone), ("unloaded", unloaded)):
        for name in names:
            named[origin_of(name)][column] += 1
    columns = ("added", "data", "clock", "alone", "unloaded")
    print("names\torigin\tadded cells\ton data rows\ton clock rows\tunpaired inverters\tunloaded")
    sums = collections.Counter()
    for origin in ORIGIN_NAMES:
        sums.update(named[origin])
        print(f"names\t{origin}\t" + "\t".join(str(named[origin][column]) for column in columns))
    print("names\ttotal\t" + "\t".join(str(sums[column]) for column in columns))
    others = collections.Counter(re.sub(r"\d+$", "", name) for name in level.added if origin_of(name) == "other")
    if others:
        print("names\tother names\t" + ", ".join(f"{stem}* {count}" for stem, count in
                                                 sorted(others.items(), key=lambda item: (-item[1], item[0]))))
    if sums["added"] != sum(sums[column] for column in columns[1:]):
        print(f"hold_buffers: {arguments.level}: the rows hold {sum(sums[column] for column in columns[1:])} "
              f"of {sums['added']} added cells", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

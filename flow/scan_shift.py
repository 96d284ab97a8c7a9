#!/usr/bin/env python3
"""Writes the scan shift testbench of one level from its netlist and chain order."""

import argparse
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10.0
CLOCK_OFFSET_NS = 3.0
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule",
                    re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?"
                         r"\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=;]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "logic", "supply0",
            "supply1", "tri"}
VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(L|SL)$")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")


def plain(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def reference(name):
    return name if IDENTIFIER.fullmatch(name) else f"\\{name} "


class Module:
    def __init__(self, name, header, body):
        self.name = name
        self.ports = {}
        self.order = [plain(port) for port in header.split(",") if port.strip()]
        for direction, _, msb, lsb, names in DECLARATION.findall(body):
            for port in names.split(","):
                if port.strip():
                    self.ports[plain(port)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.instances = {}
        self.aliases = {}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            self.instances[plain(instance)] = (cell, {pin: plain(net) for pin, net in PIN.findall(pins)})
        for target, source in ASSIGN.findall(body):
            self.aliases[plain(target)] = plain(source)

    def input_port(self, net):
        match = re.fullmatch(r"(.+?)\[(\d+)\]", net)
        for name in (net, match.group(1) if match else None):
            if name in self.ports and self.ports[name][0] == "input":
                return net
        return None


def read_modules(path):
    modules = {}
    for name, header, body in MODULE.findall(read_text(path)):
        modules[plain(name)] = Module(plain(name), header, body)
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


class Library:
    """Pin directions of the kit cells, the blocks and the macro models."""

    def __init__(self, cell_files, model_files):
        self.cells = {}
        for path in cell_files:
            for name, module in read_modules(path).items():
                self.cells[name] = module
        if not self.cells:
            raise CheckError("no cell models were given")
        self.models = set()
        for path in model_files:
            self.models.update(read_modules(path))
        self.blocks = {}

    def module(self, cell):
        if cell in self.blocks:
            return self.blocks[cell]
        if cell in self.cells:
            return self.cells[cell]
        match = VT_SUFFIX.match(cell)
        if match and match.group(1) + "R" in self.cells:
            return self.cells[match.group(1) + "R"]
        return None

    def known(self, cell):
        return self.module(cell) is not None or cell in self.models


class Level:
    """One netlist module with its chains, and the blocks its chains pass through."""

    def __init__(self, module, chains, library, blocks):
        self.module = module
        self.chains = chains
        self.blocks = blocks
        self.drivers = {}
        for instance, (cell, pins) in module.instances.items():
            definition = library.module(cell)
            if definition is None:
                continue
            for pin, net in pins.items():
                if definition.ports.get(pin, ("input",))[0] == "output":
                    self.drivers[net] = (instance, cell, pins)
        self.clock_of_net = {}

    def clock_port(self, net, where):
        """The input port that clocks a pin, through buffers and clock gates, or a CheckError."""
        start = net
        inversions = 0
        for _ in range(256):
            if net in self.clock_of_net:
                port, more = self.clock_of_net[net]
                inversions += more
                break
            port = self.module.input_port(net)
            if port:
                break
            if net in self.module.aliases:
                net = self.module.aliases[net]
                continue
            if net not in self.drivers:
                raise CheckError(f"the clock of {where} ({start}) has no driver at net {net}")
            instance, cell, pins = self.drivers[net]
            if "GCLK" in pins and "CLK" in pins:
                net = pins["CLK"]
            elif set(pins) == {"A", "Y"}:
                inversions += 1 if cell.startswith("INV") else 0
                net = pins["A"]
            else:
                raise CheckError(f"the clock of {where} passes through {instance} ({cell})")
        else:
            raise CheckError(f"the clock of {where} does not reach a port")
        self.clock_of_net[start] = (port, inversions)
        return port, inversions


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: can't parse '{line}'")
        chain, position, kind, instance = int(fields[0]), int(fields[1]), fields[2], fields[3].strip()
        if kind not in ("flop", "latch", "partition"):
            raise CheckError(f"{path}:{number}: unknown kind '{kind}'")
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} follows position {len(elements) - 1}")
        elements.append((kind, instance))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


def expand(level, chain, prefix, label):
    """Elements of a chain in shift order: (path, pin, is_flop, clock port, segment label, tsv position)."""
    elements = []
    module = level.module
    for position, (kind, instance) in enumerate(level.chains[chain]):
        where = f"{label} chain {chain} position {position} ({instance})"
        if instance not in module.instances:
            raise CheckError(f"{where} is not in the netlist of {module.name}")
        cell, pins = module.instances[instance]
        if kind == "partition":
            block = level.blocks.get(cell)
            if block is None:
                raise CheckError(f"{where} is a {cell}, which is no block given with its chains")
            if chain not in block.chains:
                raise CheckError(f"{where}: {cell} has no chain {chain}")
            inner = expand(block, chain, prefix + [instance], instance)
            ports = {clock for _, _, _, clock, _, _ in inner}
            for port in sorted(ports):
                if port not in pins:
                    raise CheckError(f"{where}: pin {port} is not connected")
                clock, inversions = level.clock_port(pins[port], f"{instance} pin {port}")
                if inversions % 2:
                    raise CheckError(f"the clock of {instance} pin {port} is inverted")
                inner = [(path, pin, is_flop, clock if element_clock == port else element_clock, segment, index)
                         for path, pin, is_flop, element_clock, segment, index in inner]
            elements += inner
            continue
        expected = {"flop": ("QN", "SI"), "latch": ("Q", "D")}[kind]
        if not all(pin in pins for pin in expected + ("CLK",)):
            raise CheckError(f"{where} is a {cell}, not a {kind} with pins {', '.join(expected)} and CLK")
        clock, inversions = level.clock_port(pins["CLK"], where)
        if inversions % 2:
            raise CheckError(f"the clock of {where} is inverted")
        elements.append((prefix + [instance], expected[0], kind == "flop", clock, label, position))
    return elements


def pattern_bits(seed, length):
    state = seed & 0xFFFFFFFF or 1
    bits = []
    for _ in range(length):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        bits.append(state & 1)
    return bits


def vector(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def port_declaration(name, direction, msb, lsb, value):
    width = f"[{msb}:{lsb}] " if msb is not None else ""
    kind = "wire" if direction == "output" else "logic"
    initial = f" = {value}" if value is not None else ""
    return f"  {kind} {width}{reference(name)}{initial};"


def chain_lines(chain, cycles):
    number = chain["number"]
    elements = chain["elements"]
    width = len(elements)
    lines = [f"  // Chain {number}",
             f"  localparam int FLOPS_{number} = {chain['flops']};",
             f"  localparam logic [{cycles - 1}:0] PATTERN_{number} = {vector(chain['pattern'])};",
             f"  localparam logic [{width - 1}:0] IS_FLOP_{number} = {vector([int(e[2]) for e in elements])};",
             f"  int output_errors_{number} = 0;",
             f"  int output_unknown_{number} = 0;",
             f"  int element_errors_{number} = 0;",
             "",
             f"  function automatic logic [{width - 1}:0] state_{number}();",
             "    return {"]
    paths = [".".join(["dut"] + [reference(part) for part in path] + [pin]) for path, pin, *_ in reversed(elements)]
    lines.append(",\n".join("      " + path for path in paths))
    lines += ["    };", "  endfunction", ""]

    # Segment of an element, named as in the chain files
    segments = []
    for index, (_, _, _, _, segment, position) in enumerate(elements):
        if not segments or segments[-1][1] != segment:
            segments.append((index, segment, position))
    lines.append(f"  function automatic string place_{number}(int element);")
    for first, segment, position in reversed(segments):
        lines.append(f"    if (element >= {first}) return $sformatf(\"{segment} position %0d\", "
                     f"element - {first - position});")
    lines += ["    return \"\";", "  endfunction", ""]

    lines += [f"  task automatic check_output_{number}(int cycle);",
              "    logic expected;",
              f"    if (cycle < FLOPS_{number}) return;",
              f"    expected = PATTERN_{number}[cycle - FLOPS_{number}] ^ FLOPS_{number}[0];",
              f"    if (scan_out[{number}] === expected) return;",
              f"    if (output_errors_{number} < 4)",
              f"      $display(\"MISMATCH chain {number} scan_out before clock %0d: expected %b, got %b\",",
              f"               cycle, expected, scan_out[{number}]);",
              f"    output_errors_{number}++;",
              f"    output_unknown_{number} += $isunknown(scan_out[{number}]);",
              "  endtask", ""]

    # Element check
    # An element holds the bit that entered its chain as many cycles ago as
    # there are flops up to it, inverted once per flop. A latch shows the
    # value of the flop before it while the clock is low.
    lines += [f"  task automatic check_elements_{number}(int cycle);",
              f"    logic [{width - 1}:0] state;",
              "    int flops;",
              "    logic expected;",
              f"    state = state_{number}();",
              "    flops = 0;",
              f"    for (int element = 0; element < {width}; element++) begin",
              f"      flops += IS_FLOP_{number}[element];",
              f"      expected = PATTERN_{number}[cycle - flops] ^ flops[0];",
              "      if (state[element] !== expected) begin",
              f"        if (element_errors_{number} < 4)",
              f"          $display(\"MISMATCH chain {number} element %0d (%s) before clock %0d: expected %b, got %b\",",
              f"                   element, place_{number}(element), cycle, expected, state[element]);",
              f"        element_errors_{number}++;",
              "      end",
              "    end",
              "  endtask", ""]
    return lines


def write_bench(path, module, chains, scan_enable, holds, cycles, window):
    clocks = list(cycles)
    lines = [f"// Scan shift bench of {module.name}, written by flow/scan_shift.py", "`timescale 1ns/1ps",
             "module scan_shift_tb;", ""]

    # Ports
    # Inputs that the shift doesn't use stay unknown, so that none of them
    # can reach a chain unseen.
    for name in module.order:
        direction, msb, lsb = module.ports[name]
        if direction == "output":
            value = None
        elif name in clocks:
            value = "1'b0"
        elif name == scan_enable:
            value = "1'b1"
        elif name in holds:
            value = holds[name]
        elif name == "scan_in":
            value = "'0"
        else:
            value = "'x"
        lines.append(port_declaration(name, direction, msb, lsb, value))
    lines += ["", f"  {module.name} dut (", ",\n".join(f"    .{reference(name)}({reference(name)})"
                                                  for name in module.order), "  );", ""]

    for chain in chains:
        lines += chain_lines(chain, cycles[chain["clock"]])

    # Shift
    # scan_in changes with the falling edge, and scan_out is sampled a quarter
    # period later, after the lockup latch has passed on the last flop's bit.
    quarter = SHIFT_PERIOD_NS / 4
    for index, clock in enumerate(clocks):
        own = [chain["number"] for chain in chains if chain["clock"] == clock]
        lines += [f"  task automatic shift_{clock}();"]
        if index:
            lines.append(f"    #{index * CLOCK_OFFSET_NS};")
        lines.append(f"    for (int cycle = 0; cycle < {cycles[clock]}; cycle++) begin")
        lines += [f"      scan_in[{number}] = PATTERN_{number}[cycle];" for number in own]
        lines.append(f"      #{quarter};")
        lines += [f"      check_output_{number}(cycle);" for number in own]
        lines.append(f"      if (cycle >= {cycles[clock] - window}) begin")
        lines += [f"        check_elements_{number}(cycle);" for number in own]
        lines += ["      end",
                  f"      #{quarter} {clock} = 1'b1;",
                  f"      #{2 * quarter} {clock} = 1'b0;",
                  "    end",
                  "  endtask", ""]

    # Results
    lines += ["  function automatic string verdict(int errors, int unknown);",
              "    if (errors == 0) return \"PASS\";",
              "    return unknown ? $sformatf(\"FAIL (%0d, %0d unknown)\", errors, unknown) : $sformatf(\"FAIL (%0d)\", errors);",
              "  endfunction", "",
              "  initial begin", "    int failed;", "    fork"]
    lines += [f"      shift_{clock}();" for clock in clocks]
    lines += ["    join", "    failed = 0;"]
    for chain in chains:
        number = chain["number"]
        compared = cycles[chain["clock"]] - chain["flops"]
        lines += [f"    $display(\"chain {number} {chain['clock']} {chain['flops']} flops {chain['latches']} latches: "
                  f"scan_out {compared} bits %s, elements %s\",",
                  f"             verdict(output_errors_{number}, output_unknown_{number}), "
                  f"verdict(element_errors_{number}, 0));",
                  f"    failed += (output_errors_{number} || element_errors_{number});"]
    lines += ["    if (failed) begin",
              f"      $display(\"SCAN SHIFT FAIL: %0d of {len(chains)} chains\", failed);",
              "      $fatal(1, \"scan shift failed\");",
              "    end",
              f"    $display(\"SCAN SHIFT PASS: {len(chains)} chains\");",
              "    $finish;",
              "  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_vt_cells(path, library, cells):
    lines = ["// Vt flavours of the kit cells on their RVT models, written by flow/scan_shift.py"]
    for cell in sorted(cells):
        match = VT_SUFFIX.match(cell)
        if not match or cell in library.cells:
            continue
        model = library.cells[match.group(1) + "R"]
        ports = model.order
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {model.ports[port][0]} {port};")
        lines.append(f"  {model.name} rvt ({', '.join(f'.{port}({port})' for port in ports)});")
        lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def load(args):
    """The level's module and chains, the blocks they pass through, the cells in use and the netlist files."""
    library = Library(args.cells, args.model)
    blocks = {}
    netlists = []
    for entry in args.block:
        fields = entry.split(":")
        if len(fields) != 3:
            raise CheckError(f"--block {entry} is not MODULE:NETLIST:CHAINS")
        name, netlist, chains = fields
        modules = read_modules(netlist)
        if name not in modules:
            raise CheckError(f"{netlist} holds no module {name}")
        library.blocks[name] = modules[name]
        blocks[name] = Level(modules[name], read_chains(chains), library, {})
        netlists.append(netlist)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise CheckError(f"{args.netlist} holds no module {args.top}")
    module = modules[args.top]
    netlists.append(args.netlist)

    used = set()
    for definition in [module] + [block.module for block in blocks.values()]:
        for instance, (cell, _) in definition.instances.items():
            if not library.known(cell):
                raise CheckError(f"{definition.name}: {instance} is a {cell}, which has no model")
            used.add(cell)
    level = Level(module, read_chains(args.chains), library, blocks)
    return library, level, used, netlists


def level_chains(level, holds, scan_enable):
    module = level.module
    for port in (scan_enable, "scan_in", "scan_out"):
        if port not in module.ports:
            raise CheckError(f"{module.name} has no port {port}")
    _, msb, lsb = module.ports["scan_in"]
    width = 1 if msb is None else abs(msb - lsb) + 1
    if width != len(level.chains) or module.ports["scan_out"][1:] != module.ports["scan_in"][1:]:
        raise CheckError(f"{len(level.chains)} chains for {width} scan inputs and outputs")

    chains = []
    for number in sorted(level.chains):
        elements = expand(level, number, [], module.name)
        clocks = {element[3] for element in elements}
        if len(clocks) != 1:
            raise CheckError(f"chain {number} mixes the clocks {', '.join(sorted(clocks))}")
        clock = clocks.pop()
        if clock in holds or clock == scan_enable:
            raise CheckError(f"chain {number} is clocked by {clock}, which the bench holds")
        flops = sum(element[2] for element in elements)
        if flops == 0:
            raise CheckError(f"chain {number} has no flop")
        chains.append({"number": number, "clock": clock, "elements": elements, "flops": flops,
                       "latches": len(elements) - flops})
    return chains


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
    parser.add_argument("--pattern", type=int, default=128, help="bits compared at each scan_out")
    parser.add_argument("--window", type=int, default=16, help="last cycles in which every element is checked")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder of the bench and its file list")
    args = parser.parse_args()

    try:
        if not 0 < args.window <= args.pattern:
            raise CheckError("the element window must be from 1 to the pattern length")
        library, level, used, netlists = load(args)
        holds = {}
        for entry in args.hold:
            name, _, value = entry.partition("=")
            if level.module.ports.get(name, ("",))[0] != "input" or value not in ("0", "1"):
                raise CheckError(f"--hold {entry}: {level.module.name} has no input {name}, or the value is not 0 or 1")
            holds[name] = f"1'b{value}"
        chains = level_chains(level, holds, args.scan_enable)

        # Shift length and patterns
        # Each clock runs for its longest chain and the pattern, and each chain
        # has a pattern of its own.
        cycles = {}
        for chain in chains:
            cycles[chain["clock"]] = max(cycles.get(chain["clock"], 0), chain["flops"] + args.pattern)
        for chain in chains:
            chain["pattern"] = pattern_bits(args.seed + 0x9E3779B9 * (chain["number"] + 1), cycles[chain["clock"]])

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        write_vt_cells(out / "vt_cells.v", library, used)
        write_bench(out / "scan_shift_tb.sv", level.module, chains, args.scan_enable, holds, cycles, args.window)
        files = args.cells + [out / "vt_cells.v"] + args.model + netlists + [out / "scan_shift_tb.sv"]
        (out / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}", file=sys.stderr)
        return 1
    print(f"wrote {out / 'scan_shift_tb.sv'} and {out / 'files.f'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Figures of one laid-out level for the integration notes, from its DEF files, scan chains and netlist."""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TAP_NAMES = ("TAP_", "PHY_")
FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")

# Cells that the layout adds, by the names that its steps give them
ORIGINS = [
    ("scan", re.compile(r"^scan_(lockup|hop)_")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_)")),
    ("hold buffers", re.compile(r"^(hold\d|eco_hold_)")),
    ("other repair", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_cap|max_length|place|input|output)_?\d")),
]


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """{macro: (width, height, {pin: direction}, class)} in microns."""
    macros = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match[2]
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: macro {match[1]} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {pin: direction for pin, direction in
                    re.findall(r"^\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)", body, re.M | re.S)}
            macros[match[1]] = (float(size[1]), float(size[2]), pins, kind[1] if kind else "")
    if not macros:
        raise Unreadable("no MACRO in the LEF files")
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section")
    return int(match[1]), match[2]


def read_def(path, with_nets):
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "pins": [], "nets": {}}
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, count_x * count_y, step_x / scale))

    count, body = section(text, "COMPONENTS")
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read the component '{' '.join(words[:4])}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", entry)
        location = (int(place[2]) / scale, int(place[3]) / scale, place[4]) if place and place[2] else None
        design["components"][plain(words[1])] = (words[2], location)
    if len(design["components"]) != count:
        raise Unreadable(f"{path}: COMPONENTS says {count}, the section holds {len(design['components'])}")

    if not with_nets:
        return design
    _, body = section(text, "PINS")
    for entry in body.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        point = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shapes = re.findall(r"\+\s+LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not point or not shapes:
            raise Unreadable(f"{path}: pin {name[1]} is not placed")
        x, y = int(point[1]), int(point[2])
        boxes = [(layer, (x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)
                 for layer, x0, y0, x1, y1 in shapes]
        design["pins"].append((plain(name[1]), use[1] if use else "SIGNAL", boxes))

    count, body = section(text, "NETS")
    for entry in re.split(r";\s*$", body, flags=re.M):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        head = re.split(r"\s\+\s", entry[name.end():], maxsplit=1)[0]
        design["nets"][plain(name[1])] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(design["nets"]) != count:
        raise Unreadable(f"{path}: NETS says {count}, the section holds {len(design['nets'])}")
    return design


def is_physical(master):
    return master.startswith(PHYSICAL)


def core_figures(design, macros):
    """Core area (the rows' bounding box), row area, and the area of cells (without fill and taps), taps and
    blocks, in um2."""
    height = height_of_row(design, macros)
    x0 = min(x for x, _, _, _ in design["rows"])
    y0 = min(y for _, y, _, _ in design["rows"])
    x1 = max(x + count * step for x, _, count, step in design["rows"])
    y1 = max(y for _, y, _, _ in design["rows"]) + height
    rows = sum(count * step * height for _, _, count, step in design["rows"])
    cells = taps = blocks = 0.0
    for name, (master, _) in design["components"].items():
        if master not in macros:
            raise Unreadable(f"master {master} is in no LEF read")
        width, cell_height, _, kind = macros[master]
        if kind == "BLOCK":
            blocks += width * cell_height
        elif name.startswith(TAP_NAMES):
            taps += width * cell_height
        elif not is_physical(master):
            cells += width * cell_height
    return (x1 - x0) * (y1 - y0), rows, cells, taps, blocks


def height_of_row(design, macros):
    for master, _ in design["components"].values():
        if macros[master][3] == "CORE" and not is_physical(master):
            return macros[master][1]
    raise Unreadable("no standard cell to give the row height")


def origin_of(name, master, synthesized):
    if is_physical(master):
        return "taps" if name.startswith(TAP_NAMES) else "fill"
    if macros_kind(master) == "BLOCK":
        return "macros"
    if name in synthesized:
        return "synthesis"
    for origin, pattern in ORIGINS:
        if pattern.match(name):
            return origin
    # Repair gives each load of a tie cell its own, named after the load
    if master.startswith("TIE"):
        return "other repair"
    return "unknown"


KINDS = {}


def macros_kind(master):
    return KINDS.get(master, "")


def netlist_instances(path):
    """Instance names of a flat gate netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", path.read_text(errors="replace"), flags=re.S)
    names = set()
    for match in re.finditer(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match[1] not in ("module", "input", "output", "wire", "assign"):
            names.add(plain(match[2]))
    if not names:
        raise Unreadable(f"{path}: no instance")
    return names


def clock_sources(design, macros):
    """For every flop, whether its clock passes a clock gate, traced through buffers and inverters."""
    driver = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, (None,))[0]
            if master is None:
                raise Unreadable(f"net {net} names an instance {inst} that the DEF lacks")
            if macros[master][2].get(pin) == "OUTPUT":
                driver[net] = (inst, master)
    net_of = collections.defaultdict(dict)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of[inst][pin] = net

    memo = {}

    def gated(net, depth=0):
        if net in memo:
            return memo[net]
        if depth > 64:
            raise Unreadable(f"clock net {net} loops")
        if net not in driver:
            if any(inst == "PIN" for inst, _ in design["nets"].get(net, [])):
                memo[net] = False
                return False
            raise Unreadable(f"clock net {net} has no driver and no port")
        inst, master = driver[net]
        if CLOCK_GATE.match(master):
            memo[net] = True
        elif CLOCK_PASS.match(master) and "A" in net_of[inst]:
            memo[net] = gated(net_of[inst]["A"], depth + 1)
        else:
            raise Unreadable(f"clock net {net} is driven by {inst} ({master}), neither a buffer nor a clock gate")
        return memo[net]

    result = {}
    for inst, (master, _) in design["components"].items():
        if FLOP.match(master):
            clock = net_of[inst].get("CLK")
            if clock is None:
                raise Unreadable(f"flop {inst} has no clock net")
            result[inst] = gated(clock)
    return result


def read_chains(path):
    elements = collections.Counter()
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}: cannot read '{line}'")
        elements[(fields[2], fields[3])] += 1
    return elements


def pattern_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    left, bottom, right, top = die
    if abs(y1 - top) < 0.5 and y0 > bottom + 0.5:
        return "north"
    if abs(y0 - bottom) < 0.5:
        return "south"
    if abs(x0 - left) < 0.5:
        return "west"
    if abs(x1 - right) < 0.5:
        return "east"
    return "inside"


def pin_map(design):
    """Signal pins grouped by bus, edge and layer, with their span along the edge."""
    groups = collections.defaultdict(list)
    supplies = []
    for name, use, boxes in design["pins"]:
        if use in ("POWER", "GROUND"):
            for box in boxes:
                supplies.append((name, box))
            continue
        box = boxes[0]
        edge = edge_of(box, design["die"])
        along = (box[1] + box[3]) / 2 if edge in ("north", "south", "inside") else (box[2] + box[4]) / 2
        groups[(edge, re.sub(r"\[\d+\]$", "", name), box[0])].append(along)
    lines = []
    order = {"west": 0, "north": 1, "south": 2, "east": 3, "inside": 4}
    for (edge, bus, layer), points in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
        points.sort()
        steps = [b - a for a, b in zip(points, points[1:])]
        pitch = f"{min(steps):.3f}" if steps else "-"
        lines.append(f"{edge:6} {bus:24} {layer:4} {len(points):>4} {points[0]:>10.3f} {points[-1]:>10.3f} {pitch:>7}")
    supply_lines = []
    by_layer = collections.defaultdict(list)
    for name, box in supplies:
        by_layer[(name, box[0])].append(box)
    for (name, layer), boxes in sorted(by_layer.items()):
        widths = [min(box[3] - box[1], box[4] - box[2]) for box in boxes]
        vertical = statistics.median(box[4] - box[2] for box in boxes) > statistics.median(box[3] - box[1] for box in boxes)
        centres = sorted((box[1] + box[3]) / 2 if vertical else (box[2] + box[4]) / 2 for box in boxes)
        steps = [b - a for a, b in zip(centres, centres[1:])]
        supply_lines.append(f"{name:4} {layer:4} {len(boxes):>4} shapes, {'vertical' if vertical else 'horizontal'}, "
                            f"{statistics.median(widths):.3f} um wide, pitch {statistics.median(steps) if steps else 0:.3f} um, "
                            f"first at {centres[0]:.3f} um")
    return lines, supply_lines


def channels(design, macros):
    """Gaps between the columns of blocks along x, and the bands above and below them."""
    boxes = []
    for name, (master, location) in design["components"].items():
        if macros[master][3] != "BLOCK" or location is None:
            continue
        width, height = macros[master][:2]
        if location[2] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes.append((location[0], location[1], location[0] + width, location[1] + height, name))
    columns = []
    for box in sorted(boxes):
        if columns and box[0] < columns[-1][2] - 1e-3:
            last = columns[-1]
            columns[-1] = (last[0], min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3]), last[4] + [box[4]])
        else:
            columns.append((box[0], box[1], box[2], box[3], [box[4]]))
    left, bottom, right, top = design["die"]
    lines = []
    previous = ("west die edge", left)
    for x0, y0, x1, y1, names in columns:
        label = names[0] if len(names) == 1 else f"{names[0]} and {len(names) - 1} more"
        lines.append(f"{previous[0]} | {label}: {x0 - previous[1]:.3f} um; column {x1 - x0:.3f} um wide, "
                     f"{top - y1:.3f} um below the north edge and {y0 - bottom:.3f} um above the south edge")
        previous = (label, x1)
    lines.append(f"{previous[0]} | east die edge: {right - previous[1]:.3f} um")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--final", type=Path, required=True, help="the DEF of the last layout stage")
    parser.add_argument("--start", type=Path, required=True, help="the floorplan's DEF, with the scan flops swapped in")
    parser.add_argument("--synth", type=Path, required=True, help="the synthesized netlist")
    parser.add_argument("--chains", type=Path, required=True, help="the scan chain order that the layout wrote")
    parser.add_argument("--lef", type=Path, action="append", default=[])
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        KINDS.update({name: entry[3] for name, entry in macros.items()})
        final = read_def(arguments.final, with_nets=True)
        start = read_def(arguments.start, with_nets=False)
        synthesized = netlist_instances(arguments.synth)
        chains = read_chains(arguments.chains)
        gating = clock_sources(final, macros)
    except (Unreadable, OSError) as error:
        print(f"block_figures: {arguments.level}: {error}", file=sys.stderr)
        return 1

    print(f"# {arguments.level}: {arguments.final}")

    # Cells by origin
    origins = collections.Counter()
    unknown = collections.Counter()
    vts = collections.Counter()
    for name, (master, _) in final["components"].items():
        origin = origin_of(name, master, synthesized)
        origins[origin] += 1
        if origin == "unknown":
            unknown[re.sub(r"\d+$", "", name)] += 1
        if origin not in ("taps", "fill", "macros"):
            vts[master.rpartition("_")[2]] += 1
    placed = sum(count for origin, count in origins.items() if origin not in ("taps", "fill", "macros"))
    print("cells\torigin\tcount\tshare of placed logic")
    for origin in ("synthesis", "scan", "clock tree", "hold buffers", "other repair", "unknown", "taps", "fill", "macros"):
        share = f"{100.0 * origins[origin] / placed:.1f}%" if origin not in ("taps", "fill", "macros") else "-"
        print(f"cells\t{origin}\t{origins[origin]}\t{share}")
    print(f"cells\tplaced logic\t{placed}\t100.0%")
    if unknown:
        print(f"cells\tunknown names\t{', '.join(f'{name}* {count}' for name, count in unknown.most_common(8))}")
    print("vt\t" + "\t".join(f"{vt} {100.0 * count / placed:.1f}%" for vt, count in sorted(vts.items())))

    # Utilization
    try:
        for label, design in (("start", start), ("routed", final)):
            core, rows, cells, taps, blocks = core_figures(design, macros)
            print(f"utilization\t{label}\tcells and blocks over the core {100 * (cells + blocks) / core:.1f}%"
                  f"\tcells over the rows {100 * cells / rows:.1f}%\twith taps {100 * (cells + taps) / rows:.1f}%"
                  f"\tcells {cells:.1f} um2, taps {taps:.1f} um2, blocks {blocks:.1f} um2, rows {rows:.1f} um2, "
                  f"core {core:.1f} um2")
    except Unreadable as error:
        print(f"block_figures: {arguments.level}: {error}", file=sys.stderr)
        return 1

    # Clock gating
    flops = len(gating)
    behind = sum(gating.values())
    print(f"clock gating\t{behind} of {flops} flops behind a clock gate\t{100.0 * behind / flops:.1f}%")

    # Scan chains
    chained = {name for (kind, name), count in chains.items() if kind == "flop"}
    missing = sorted(name for name in chained if name not in final["components"])
    if missing:
        print(f"block_figures: {arguments.level}: the chains name flops that the DEF lacks: {', '.join(missing[:4])}",
              file=sys.stderr)
        return 1
    repeated = [name for (kind, name), count in chains.items() if count > 1 and kind != "partition"]
    if repeated:
        print(f"block_figures: {arguments.level}: flops on a chain twice: {', '.join(repeated[:4])}", file=sys.stderr)
        return 1
    off = collections.Counter(pattern_of(name) for name in gating if name not in chained)
    print(f"scan\t{len(chained & set(gating))} of {flops} flops on a chain\t{100.0 * len(chained & set(gating)) / flops:.1f}%"
          f"\tlatches {sum(count for (kind, _), count in chains.items() if kind == 'latch')}"
          f"\tpartitions {sum(count for (kind, _), count in chains.items() if kind == 'partition')}")
    for name, count in off.most_common():
        print(f"scan\toff the chains\t{name}\t{count}")

    # Channels and pins
    for line in channels(final, macros):
        print(f"channel\t{line}")
    pins, supplies = pin_map(final)
    print("pins\tedge   bus                      layer count      first       last   pitch (um)")
    for line in pins:
        print(f"pins\t{line}")
    for line in supplies:
        print(f"supply\t{line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

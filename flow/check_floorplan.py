#!/usr/bin/env python3
"""Floorplan and scan check of a placed level (DEF) and its flow settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

# Targets by level
TARGETS = {
    "lre_partition": {
        "utilization": 62.0,
        "utilization_range": (61.0, 72.0),
        "signal_top_layer": 6,
        "supply_top_layer": 6,
        "pins": {
            "north": ["core_clk", "core_rst_n", "base_valid", "base_ready", "base_data*", "base_last",
                      "scan_en"],
            "south": ["hap_valid", "hap_ready", "hap_data*", "hap_last"],
            "west": ["scan_in*"],
            "east": ["scan_out*"],
        },
        "chains": 8,
        "chains_end_in_latch": True,
        "min_halo": (2.16, 1.08),
    },
    "lre_top": {
        "signal_top_layer": 7,
        "supply_top_layer": 9,
        "pins": {
            "north": ["s_axis_read_*"],
            "south": ["m_axis_hap_*"],
            "west": ["core_clk", "core_rst_n", "apb_clk", "apb_rst_n", "apb_p*", "scan_*"],
        },
        "aspect": 5.0,
        "aspect_tolerance": 0.02,
        "partitions": 4,
        "max_channel": 12.0,
        "band_range": (9.0, 11.0),
        "chains": 9,
        "chains_end_in_latch": False,
        "min_halo": (2.16, 1.08),
    },
}

# DEF orientation names of R0 and MY
R0 = "N"
MY = "FN"
EDGE_TOLERANCE = 1.0
SITES = {}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, faults, summary):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


# LEF: sizes, classes and pin directions of the masters
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and name is None:
                    site = words[1]
                elif words[0] == "SIZE" and name is None and site is not None:
                    SITES[site] = (float(words[1]), float(words[3]))
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms", "asap7")
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))


# DEF: the sections that the check reads
def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design["scale"] = scale
    points = [(int(x), int(y)) for x, y in
              re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))]
    design["die"] = tuple(v / scale for v in (min(p[0] for p in points), min(p[1] for p in points),
                                              max(p[0] for p in points), max(p[1] for p in points)))
    design["rows"] = [(site, int(x) / scale, int(y) / scale, int(count), int(step) / scale)
                      for site, x, y, count, step in
                      re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]

    components = {}
    for entry in statements(section(text, "COMPONENTS")):
        words = entry.lstrip("- ").split()
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        components[words[0]] = {
            "master": words[1],
            "placed": placement is not None,
            "origin": (int(placement.group(2)) / scale, int(placement.group(3)) / scale) if placement else None,
            "orient": placement.group(4) if placement else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(section(text, "PINS")):
        name = entry.lstrip("- ").split()[0]
        use = re.search(r"\+ USE (\S+)", entry)
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        pins.setdefault(name, {"layers": set(), "use": use.group(1) if use else "SIGNAL", "at": None})
        pins[name]["layers"].update(re.findall(r"\+ LAYER (\S+)", entry))
        if placement:
            pins[name]["at"] = (int(placement.group(2)) / scale, int(placement.group(3)) / scale)
    design["pins"] = pins

    nets = {}
    wire_layers = {}
    for entry in statements(section(text, "NETS")):
        name = entry.lstrip("- ").split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            wire_layers.setdefault(layer, name)
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section(text, "SPECIALNETS")))
    return design


def read_settings(design_name):
    path = os.path.join(FLOW_DIR, design_name, "setup.tcl")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            override = re.match(r"\[env_value (\w+) (.+)\]$", value)
            if override:
                value = os.environ.get(override.group(1)) or override.group(2)
            settings[name] = value.strip("{}")
    return settings


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 99


# Geometry
def unescape(name):
    return name.replace("\\", "")


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(design):
    rows = design["rows"]
    if not rows:
        sys.exit("the DEF has no rows")
    return (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[4] for r in rows), max(r[2] + SITES[r[0]][1] for r in rows))


def is_block(masters, master):
    return masters.get(master, {}).get("class", "").startswith("BLOCK")


def cell_area(masters, master):
    # Plain flops count at the size of their scan twin, as in the floorplan
    match = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)$", master)
    if match:
        twin = f"SDFHx{max(int(match.group(1)), 2)}_ASAP7_75t_{match.group(2)}"
        master = twin if twin in masters else master
    width, height = masters[master]["size"]
    return width * height


def edge_of(point, die):
    distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                 "south": point[1] - die[1], "north": die[3] - point[1]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE else "inside"


# Checks
def check_layers(report, design, settings, target):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        top = settings.get(key, "").split()[-1:] or ["missing"]
        if layer_number(top[0]) > target["signal_top_layer"]:
            faults.append(f"flow setting {key} reaches {top[0]}")
    for name, pin in design["pins"].items():
        limit = target["supply_top_layer"] if pin["use"] in ("POWER", "GROUND") else target["signal_top_layer"]
        for layer in pin["layers"]:
            if layer_number(layer) > limit:
                faults.append(f"pin {name} on {layer}")
    for layer, net in design["wire_layers"].items():
        if layer_number(layer) > target["signal_top_layer"]:
            faults.append(f"net {net} routed on {layer}")
    for layer in design["supply_layers"]:
        if layer_number(layer) > target["supply_top_layer"]:
            faults.append(f"supply wires on {layer}")
    report.item("routing layers", faults,
                f"signals up to M{target['signal_top_layer']}, supplies up to M{target['supply_top_layer']}")


def check_pins(report, design, target):
    faults = []
    sides = target["pins"]
    die = design["die"]
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        expected = [side for side, patterns in sides.items()
                    if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(expected) != 1:
            faults.append(f"{name} is in {len(expected)} side lists")
            continue
        if pin["at"] is None:
            faults.append(f"{name} is not placed")
            continue
        edge = edge_of(pin["at"], die)
        if edge != expected[0]:
            faults.append(f"{name} on the {edge} edge, expected {expected[0]}")
    if design["name"] == "lre_partition":
        clock = signal_pins.get("core_clk", {}).get("at")
        middle = (die[0] + die[2]) / 2
        if clock and abs(clock[0] - middle) > 0.05 * (die[2] - die[0]):
            faults.append(f"core_clk at x {clock[0]:.2f}, not within 5% of the middle {middle:.2f}")
        for name, pin in signal_pins.items():
            match = re.match(r"scan_in\[(\d+)\]$", name)
            partner = signal_pins.get(f"scan_out[{match.group(1)}]") if match else None
            if match and partner and pin["at"] and partner["at"] and abs(pin["at"][1] - partner["at"][1]) > 0.05:
                faults.append(f"{name} at y {pin['at'][1]:.3f}, scan_out[{match.group(1)}] at {partner['at'][1]:.3f}")
    report.item("pin sides", faults, f"{len(signal_pins)} signal pins against their side lists")


def check_keepouts(report, design, masters, settings, target, channels):
    faults = []
    min_x, min_y = target["min_halo"]
    for key, minimum in (("macro_halo", min_x), ("macro_halo_vertical", min_y)):
        if float(settings.get(key, 0)) < minimum - 1e-6:
            faults.append(f"flow setting {key} {settings.get(key)} under {minimum}")
    keepouts = []
    for name, component in design["components"].items():
        if not is_block(masters, component["master"]) or not component["placed"]:
            continue
        outline = box(component, masters)
        halo = component["halo"]
        if component["master"] != "lre_partition":
            if halo is None or min(halo[0], halo[2]) < min_x - 1e-6 or min(halo[1], halo[3]) < min_y - 1e-6:
                faults.append(f"{unescape(name)} has halo {halo}, expected at least {min_x} x {min_y}")
            halo = halo or (0, 0, 0, 0)
        else:
            halo = (0, 0, 0, 0)
        keepouts.append((unescape(name), (outline[0] - halo[0], outline[1] - halo[1],
                                          outline[2] + halo[2], outline[3] + halo[3])))
    keepouts += channels
    cells = 0
    for name, component in design["components"].items():
        if is_block(masters, component["master"]) or not component["placed"]:
            continue
        cells += 1
        outline = box(component, masters)
        for owner, area in keepouts:
            if overlap(outline, area):
                faults.append(f"{unescape(name)} lies in the keep-out of {owner}")
                break
    report.item("keep-outs", faults, f"{len(keepouts)} keep-outs against {cells} placed cells")


def check_utilization(report, design, masters, settings, target):
    faults = []
    if float(settings.get("utilization", 0)) != target["utilization"]:
        faults.append(f"flow setting utilization {settings.get('utilization')}, target {target['utilization']}")
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        used += cell_area(masters, component["master"])
    percent = 100 * used / core_area
    low, high = target["utilization_range"]
    if not low <= percent <= high:
        faults.append(f"utilization {percent:.1f}% outside {low} to {high}%")
    report.item("utilization", faults,
                f"{percent:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                f"(start {target['utilization']}%, cells and macros)")


def check_partition_macros(report, design, masters, bank_pattern):
    faults = []
    die = design["die"]
    core = core_box(design)
    middle = (die[0] + die[2]) / 2
    columns = {}
    sides = {"west": {}, "east": {}}
    for name, component in design["components"].items():
        if not is_block(masters, component["master"]):
            continue
        label = unescape(name)
        if not component["placed"]:
            faults.append(f"{label} is not placed")
            continue
        outline = box(component, masters)
        side = "west" if (outline[0] + outline[2]) / 2 < middle else "east"
        expected = MY if side == "west" else R0
        if component["orient"] != expected:
            faults.append(f"{label} on the {side} side is {component['orient']}, expected {expected}")
        if outline[0] < core[0] - 1e-6 or outline[2] > core[2] + 1e-6 or outline[1] < core[1] - 1e-6 \
                or outline[3] > core[3] + 1e-6:
            faults.append(f"{label} leaves the core")
        match = re.search(bank_pattern, label)
        if not match:
            faults.append(f"{label} has no bank index")
            continue
        bank = int(match.group(1))
        columns.setdefault(bank, []).append((label, side, outline))
        sides[side][component["master"]] = sides[side].get(component["master"], 0) + 1
    for bank, members in sorted(columns.items()):
        if len(members) != 4:
            faults.append(f"bank {bank} has {len(members)} macros")
        if len({side for _, side, _ in members}) != 1:
            faults.append(f"bank {bank} is split across both sides")
        width = max(o[2] for _, _, o in members) - min(o[0] for _, _, o in members)
        widest = max(o[2] - o[0] for _, _, o in members)
        if width > 2 * widest - 1e-6:
            faults.append(f"bank {bank} spreads over {width:.2f} um, not one column")
    if sides["west"] != sides["east"]:
        faults.append(f"west side holds {sides['west']}, east side {sides['east']}")
    for i, (name_a, a) in enumerate(macro_boxes(design, masters)):
        for name_b, b in macro_boxes(design, masters)[i + 1:]:
            if overlap(a, b):
                faults.append(f"{name_a} overlaps {name_b}")
    report.item("macro placement", faults,
                f"{len(columns)} bank columns, west banks MY and east banks R0, each bank in one column")


def macro_boxes(design, masters):
    return [(unescape(n), box(c, masters)) for n, c in sorted(design["components"].items())
            if is_block(masters, c["master"]) and c["placed"]]


def check_outline(report, design, target):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    faults = []
    if abs(ratio / target["aspect"] - 1) > target["aspect_tolerance"]:
        faults.append(f"{ratio:.3f}:1 is more than {100 * target['aspect_tolerance']:.0f}% "
                      f"from {target['aspect']:.0f}:1")
    report.item("outline", faults, f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1")


def check_top_macros(report, design, masters, settings, target):
    faults = []
    die = design["die"]
    partitions = sorted(((unescape(n), c) for n, c in design["components"].items()
                         if c["master"] == "lre_partition"), key=lambda item: item[1]["origin"] or (0, 0))
    if len(partitions) != target["partitions"]:
        faults.append(f"{len(partitions)} partitions, expected {target['partitions']}")
    names = [n for n, _ in partitions]
    if names != [f"u_part{i}" for i in range(len(partitions))]:
        faults.append(f"partitions west to east are {names}")
    channels = []
    for index, (name, component) in enumerate(partitions):
        if component["orient"] != R0:
            faults.append(f"{name} is {component['orient']}, expected {R0}")
        if abs(component["origin"][1] - partitions[0][1]["origin"][1]) > 1e-6:
            faults.append(f"{name} is out of the row")
        if index == 0:
            continue
        left = box(partitions[index - 1][1], masters)
        right = box(component, masters)
        gap = right[0] - left[2]
        if not 0 <= gap <= target["max_channel"] + 1e-6:
            faults.append(f"channel {partitions[index - 1][0]} to {name} is {gap:.3f} um")
        channels.append((f"channel {partitions[index - 1][0]} to {name}", (left[2], left[1], right[0], left[3])))
    if partitions:
        row = box(partitions[0][1], masters)
        bands = (row[1] - die[1], die[3] - row[3])
        low, high = target["band_range"]
        if not all(low <= band <= high for band in bands):
            faults.append(f"bands are {bands[0]:.2f} and {bands[1]:.2f} um, expected {low} to {high}")
    stores = [(unescape(n), c) for n, c in design["components"].items() if c["master"] == "fakeram7_256x256"]
    if stores:
        spine = sum((box(c, masters)[0] + box(c, masters)[2]) / 2 for _, c in stores) / len(stores)
        for name, component in stores:
            outline = box(component, masters)
            expected = MY if (outline[0] + outline[2]) / 2 < spine else R0
            if component["orient"] != expected:
                faults.append(f"read store {name} is {component['orient']}, expected {expected}")
        if len(stores) != 4 or len({round(box(c, masters)[0], 3) for _, c in stores}) != 2:
            faults.append("the read store is not two columns of two")
    buffers = [(unescape(n), c) for n, c in design["components"].items() if c["master"] == "fakeram_256x64"]
    for name, component in buffers:
        if box(component, masters)[1] - die[1] > (die[3] - die[1]) / 3:
            faults.append(f"haplotype buffer {name} is not near the south edge")
    macros = macro_boxes(design, masters)
    for i, (name_a, a) in enumerate(macros):
        if a[0] < die[0] or a[1] < die[1] or a[2] > die[2] or a[3] > die[3]:
            faults.append(f"{name_a} leaves the die")
        for name_b, b in macros[i + 1:]:
            if overlap(a, b):
                faults.append(f"{name_a} overlaps {name_b}")
    report.item("macro placement", faults,
                f"{len(partitions)} partitions R0 in one row with channels of at most {target['max_channel']} um, "
                "read store west column MY and east column R0")
    return channels


def is_buffer(master):
    return re.match(r"(BUF|HB|INV|CKINV|CKBUF)", master) is not None


# Scan chains, traced from each scan_in port through buffers, scan flops and latches
def check_chains(report, design, masters, target):
    faults = []
    components = design["components"]
    drivers = {}
    loads = {}
    input_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            direction = masters[components[owner]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[(owner, pin)] = net
            loads.setdefault(net, []).append((owner, pin))
            input_net[(owner, pin)] = net
    outputs = {}
    for (owner, pin), net in drivers.items():
        outputs.setdefault(owner, {})[pin] = net

    def output_net(owner, names):
        for name in names:
            if name in outputs.get(owner, {}):
                return outputs[owner][name]
        return None

    net_driver = {net: owner for (owner, pin), net in drivers.items()}

    def source(net):
        # The first driver behind any buffers and inverters
        owner = net_driver.get(net)
        for _ in range(100):
            if owner is None or not is_buffer(components[owner]["master"]):
                break
            owner = net_driver.get(input_net.get((owner, "A")))
        return owner

    port_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net
    scan_inputs = sorted((p for p in design["pins"] if re.match(r"scan_in\[\d+\]$", p)),
                         key=lambda p: int(re.search(r"\d+", p).group()))
    if len(scan_inputs) != target["chains"]:
        faults.append(f"{len(scan_inputs)} scan inputs, expected {target['chains']}")

    visited = {}
    lengths = []
    for port in scan_inputs:
        chain = int(re.search(r"\d+", port).group())
        frontier = [port_net.get(port)]
        seen_nets = set()
        flops = 0
        last_latch = False
        reached = False
        while frontier:
            net = frontier.pop()
            if net is None or net in seen_nets:
                continue
            seen_nets.add(net)
            if ("PIN", f"scan_out[{chain}]") in design["nets"][net]:
                reached = True
                last_latch = components.get(source(net), {}).get("master", "").startswith("DLL")
            for owner, pin in loads.get(net, []):
                master = components[owner]["master"]
                if is_buffer(master):
                    frontier.append(output_net(owner, ["Y"]))
                elif master.startswith("SDF") and pin == "SI":
                    if owner in visited:
                        faults.append(f"{unescape(owner)} is on chains {visited[owner]} and {chain}")
                    visited[owner] = chain
                    flops += 1
                    frontier.append(output_net(owner, ["QN", "Q"]))
                elif master.startswith("DLL") and pin == "D":
                    frontier.append(output_net(owner, ["Q"]))
                elif master == "lre_partition" and pin.startswith("scan_in["):
                    frontier.append(output_net(owner, [pin.replace("scan_in", "scan_out")]))
        if not reached:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        elif target["chains_end_in_latch"] and not last_latch:
            faults.append(f"chain {chain} does not end in a lockup latch")
        lengths.append(flops)
    flops = [n for n, c in components.items()
             if re.match(r"(DFF|SDF)", c["master"]) and masters[c["master"]]["class"] == "CORE"]
    unchained = [n for n in flops if n not in visited]
    if unchained:
        faults.append(f"{len(unchained)} of {len(flops)} flops are on no chain, such as {unescape(unchained[0])}")
    summary = f"{len(scan_inputs)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
    report.item("scan chains", faults, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="further LEF files, such as the partition's abstract at the top")
    parser.add_argument("--bank-pattern", default=r"\[([0-9]+)\]",
                        help="first integer of a partition macro's name that gives its bank")
    args = parser.parse_args()

    design = read_def(args.def_file)
    if design["name"] not in TARGETS:
        sys.exit(f"no targets for design {design['name']}")
    masters = read_lefs(default_lefs() + args.lef)
    missing = {c["master"] for c in design["components"].values()} - set(masters)
    if missing:
        sys.exit(f"no LEF for {sorted(missing)}")
    target = TARGETS[design["name"]]
    settings = read_settings(design["name"])

    report = Report()
    print(f"{design['name']}: {args.def_file}")
    check_layers(report, design, settings, target)
    check_pins(report, design, target)
    if design["name"] == "lre_partition":
        check_utilization(report, design, masters, settings, target)
        check_partition_macros(report, design, masters, args.bank_pattern)
        channels = []
    else:
        check_outline(report, design, target)
        channels = check_top_macros(report, design, masters, settings, target)
    check_keepouts(report, design, masters, settings, target, channels)
    check_chains(report, design, masters, target)
    print(f"floorplan check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

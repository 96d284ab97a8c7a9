#!/usr/bin/env python3
"""Hold optimism of the flow's wire estimates against extracted parasitics, by class of endpoint."""

import argparse
import math
import statistics
import sys

SOURCES = ("placement", "global_route", "extracted")
ESTIMATES = (("placement", "clock tree (placement)"), ("global_route", "route (global routes)"))
CLASSES = ("shift", "register", "macro", "partition", "output", "other")
SCENE_ORDER = ("func_slow", "func_fast", "shift_slow", "shift_fast")


class ReportError(Exception):
    pass


def read_session(path):
    session = {"references": {}, "end": {}, "input": {}, "seconds": None, "pinned": None}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if number == 1:
                if kind != "source" or len(fields) != 5 or fields[1] not in SOURCES:
                    raise ValueError
                session["source"], session["level"], session["database"], session["spef"] = fields[1:]
            elif kind == "pinned" and len(fields) == 2 and number == 2:
                session["pinned"] = fields[1]
            elif kind == "reference" and len(fields) == 5:
                scene, clock, pin, count = fields[1:]
                session["references"].setdefault(scene, {})[clock] = (pin, int(count))
            elif kind in ("end", "input") and len(fields) == 5:
                scene, group, pin, slack = fields[1:]
                if group not in CLASSES:
                    raise ValueError
                session[kind].setdefault(scene, {})[pin] = (group, float(slack))
            elif kind == "done" and len(fields) == 2 and number == len(lines):
                session["seconds"] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if session["seconds"] is None:
        raise ReportError(f"{path} ends before its done line, so the session did not finish")
    return session


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def compare(sessions, kind, scene):
    """Per endpoint of a scene: class, extracted slack and the slack of each estimate."""
    extracted = sessions["extracted"][kind].get(scene, {})
    rows = {}
    for source in ("placement", "global_route"):
        ends = sessions[source][kind].get(scene, {})
        if ends.keys() != extracted.keys():
            only = sorted(set(ends) ^ set(extracted))
            what = "endpoints" if kind == "end" else "ends of paths from inputs"
            raise ReportError(f"the {what} of {scene} differ between {source} and extracted, "
                              f"{len(only)} in one only, such as {only[0]}")
    for pin, (group, slack) in extracted.items():
        for source in ("placement", "global_route"):
            if sessions[source][kind][scene][pin][0] != group:
                raise ReportError(f"{pin} of {scene} is {group} when extracted but "
                                  f"{sessions[source][kind][scene][pin][0]} on {source}")
        rows[pin] = (group, slack, {source: sessions[source][kind][scene][pin][1]
                                    for source in ("placement", "global_route")})
    return rows


def figures(rows, window):
    """Count, median, 99th percentile and worst optimism of each estimate, with the worst over the
    ends near the margin (estimated slack under the window) and over the ends that are close
    when extracted (extracted slack under the window)."""
    result = {"count": len(rows), "worst_slack": min(row[1] for row in rows)}
    for source, _ in ESTIMATES:
        optimism = [row[2][source] - row[1] for row in rows]
        near = [row[2][source] - row[1] for row in rows if row[2][source] < window]
        close = [row[2][source] - row[1] for row in rows if row[1] < window]
        result[source] = {
            "median": statistics.median(optimism),
            "p99": percentile(optimism, 0.99),
            "worst": max(optimism),
            "near": (len(near), max(near) if near else None),
            "close": (len(close), max(close) if close else None),
        }
    return result


# Margins by rule
# Each class, and the paths from inputs, takes the worst optimism of its ends near the margin over every
# scene. A class without such ends but with some within BAND ps over the window takes that of its ends in
# the lowest BAND ps of estimated slack that it has, and a class further off takes none. STEP ps is added
# and the sum rounded up. The level's margin is the largest over the classes that have ends near the
# margin, and a class or the inputs keep their own where it is larger.
BAND = 10.0
STEP = 1.0


def proposed_margins(spread, window):
    figures_of = {}
    for group, pairs in spread.items():
        near = [optimism for slack, optimism in pairs if slack < window]
        lowest = min(slack for slack, _ in pairs)
        if near:
            figures_of[group] = (max(near), None)
        elif lowest < window + BAND:
            figures_of[group] = (max(optimism for slack, optimism in pairs if slack < lowest + BAND), lowest)
    margin_of = {group: max(0, math.ceil(worst + STEP)) for group, (worst, _) in figures_of.items()}
    near_classes = [group for group, (_, lowest) in figures_of.items() if lowest is None and group != "from inputs"]
    level = max(margin_of[group] for group in (near_classes or margin_of))
    own = {group: margin for group, margin in margin_of.items() if margin > level}
    return level, own, figures_of


def value(number):
    return "-" if number is None else f"{number:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+",
                        help="the TSV of each source, and of the estimates timed with the extracted registers")
    parser.add_argument("--expect", required=True, help="classes that must have ends in every scene")
    parser.add_argument("--window", type=float, default=25.0,
                        help="slack (ps) under which an end counts as near the margin or close")
    parser.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()

    try:
        own, pinned = {}, {}
        for path in arguments.sessions:
            session = read_session(path)
            group = pinned if session["pinned"] else own
            if session["source"] in group:
                raise ReportError(f"{path} repeats the source {session['source']}")
            group[session["source"]] = session
        if sorted(own) != sorted(SOURCES):
            raise ReportError(f"the sessions give the sources {sorted(own)}, not {list(SOURCES)}")
        if pinned and sorted(pinned) != sorted(source for source, _ in ESTIMATES):
            raise ReportError(f"the sessions with the extracted registers give {sorted(pinned)}, not both estimates")
        every = [*own.values(), *pinned.values()]
        levels = {(session["level"], session["database"]) for session in every}
        if len(levels) != 1:
            raise ReportError(f"the sessions time different databases: {sorted(levels)}")
        level, database = levels.pop()

        scenes = [scene for scene in SCENE_ORDER if scene in own["extracted"]["end"]]
        for session in every:
            if sorted(session["end"]) != sorted(scenes) or sorted(session["references"]) != sorted(scenes):
                raise ReportError(f"{session['source']} times the scenes {sorted(session['end'])}, not {scenes}")
        for source, session in pinned.items():
            if session["references"] != own["extracted"]["references"]:
                raise ReportError(f"{source} with the extracted registers counts its port delays from other "
                                  "registers than the extracted session")
        expected = arguments.expect.split()
        for group in expected:
            if group not in CLASSES:
                raise ReportError(f"no class {group}")

        table, ports = [], []
        worst_of = {(source, part): {} for source, _ in ESTIMATES for part in ("near", "close")}
        spread = {source: {} for source, _ in ESTIMATES}
        for scene in scenes:
            ends = compare(own, "end", scene)
            inputs = compare(own, "input", scene)
            for group in expected:
                if not any(row[0] == group for row in ends.values()):
                    raise ReportError(f"class {group} has no endpoint in {scene}")
            if not inputs:
                raise ReportError(f"no hold path from an input in {scene}")
            groups = [(group, [row for row in ends.values() if row[0] == group]) for group in CLASSES]
            groups.append(("from inputs", list(inputs.values())))
            for group, rows in groups:
                if not rows:
                    continue
                for source, _ in ESTIMATES:
                    spread[source].setdefault(group, []).extend((row[2][source], row[2][source] - row[1]) for row in rows)
                result = figures(rows, arguments.window)
                table.append((scene, group, result))
                for key, entries in worst_of.items():
                    worst = result[key[0]][key[1]][1]
                    if worst is not None:
                        entries[group] = max(entries.get(group, worst), worst)

            # Ports again, with every source counting from the extracted registers
            if pinned:
                same = {**pinned, "extracted": own["extracted"]}
                outputs = [row for row in compare(same, "end", scene).values() if row[0] == "output"]
                for group, rows in (("output", outputs), ("from inputs", list(compare(same, "input", scene).values()))):
                    if rows:
                        ports.append((scene, group, figures(rows, arguments.window)))

        margins = {source: proposed_margins(spread[source], arguments.window) for source, _ in ESTIMATES}
        write_report(arguments, level, database, own, pinned, scenes, table, ports, worst_of, margins)
    except (ReportError, OSError) as error:
        print(f"hold margins: {error}", file=sys.stderr)
        return 1
    return 0


def table_lines(rows):
    header = f"{'scene':11s} {'class':12s} {'ends':>6s}"
    for _ in ESTIMATES:
        header += f" | {'median':>6s} {'p99':>6s} {'worst':>6s} {'near':>5s} {'worst':>6s} {'close':>5s} {'worst':>6s}"
    lines = [header + " | extracted worst"]
    for scene, group, result in rows:
        row = f"{scene:11s} {group:12s} {result['count']:6d}"
        for source, _ in ESTIMATES:
            figures_of = result[source]
            row += (f" | {figures_of['median']:6.1f} {figures_of['p99']:6.1f} {figures_of['worst']:6.1f}"
                    f" {figures_of['near'][0]:5d} {value(figures_of['near'][1]):>6s}"
                    f" {figures_of['close'][0]:5d} {value(figures_of['close'][1]):>6s}")
        lines.append(row + f" | {result['worst_slack']:6.1f}")
    return lines


def write_report(arguments, level, database, own, pinned, scenes, table, ports, worst_of, margins):
    window = f"{arguments.window:g}"
    lines = [f"Hold optimism of {level}: estimated minus extracted hold slack (ps), {database}", ""]
    lines.append("Sessions: " + ", ".join(f"{source} {own[source]['seconds']} s" for source in SOURCES)
                 + "".join(f", {source} with the extracted registers {pinned[source]['seconds']} s"
                           for source, _ in ESTIMATES if source in pinned)
                 + f"; extracted from {own['extracted']['spef']}")
    lines.append("")

    lines.append("Reference registers of the port delays")
    lines.append(f"{'scene':11s} {'clock':8s} {'source':13s} {'delays':>6s}  register")
    for scene in scenes:
        for clock in sorted(own["extracted"]["references"][scene]):
            for source in SOURCES:
                pin, count = own[source]["references"][scene].get(clock, ("none", 0))
                lines.append(f"{scene:11s} {clock:8s} {source:13s} {count:6d}  {pin}")
    lines.append("")

    lines.append("Optimism by class, on the left of the clock tree stage's estimate and on the right of the route")
    lines.append("stage's. Each has the median, 99th percentile and worst over all ends, then the count and worst")
    lines.append(f"of the ends near the margin (estimated slack under {window} ps), then those of the ends that are")
    lines.append(f"close when extracted (extracted slack under {window} ps).")
    lines += table_lines(table)
    lines.append("")

    if ports:
        lines.append("Ports with the port delays of both estimates counting from the extracted session's registers")
        lines += table_lines(ports)
        lines.append("")

    for part, title in (("near", f"near the margin (estimated slack under {window} ps)"),
                        ("close", f"close when extracted (extracted slack under {window} ps)")):
        lines.append(f"Worst optimism of the ends {title}, over all scenes")
        for source, stage in ESTIMATES:
            entries = worst_of[(source, part)]
            listed = ", ".join(f"{group} {entries[group]:.1f}" for group in (*CLASSES, "from inputs")
                               if group in entries)
            lines.append(f"{stage}: {listed if listed else 'none'}")
        lines.append("")

    lines.append(f"Margins by rule: the worst optimism of the ends near the margin, or of a class's lowest {BAND:g} ps")
    lines.append(f"of estimated slack where it has none there but some under {arguments.window + BAND:g} ps, plus {STEP:g} ps,")
    lines.append("rounded up")
    for source, stage in ESTIMATES:
        margin, special, figures_of = margins[source]
        basis = ", ".join(f"{group} {worst:.1f}" + ("" if lowest is None else f" (lowest from {lowest:.1f})")
                          for group in (*CLASSES, "from inputs") if group in figures_of
                          for worst, lowest in [figures_of[group]])
        lines.append(f"{stage}: {margin} ps; own: "
                     + (", ".join(f"{group} {special[group]} ps" for group in special) if special else "none"))
        lines.append(f"  from {basis}")
    lines.append("")

    text = "\n".join(lines)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    sys.exit(main())

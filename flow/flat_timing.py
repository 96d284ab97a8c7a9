#!/usr/bin/env python3
"""Summary of the flat timing and clock sessions of flow/flat_timing.tcl."""

import argparse
import hashlib
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
PENDING_KEYS = {"setup": "flat_timing_setup", "hold": "flat_timing_hold"}
VIEW_ORDER = {"slow": 0, "typical": 1, "fast": 2}
MODE_ORDER = {"func": 0, "shift": 1}


class Unreadable(Exception):
    pass


def read_records(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not lines:
        raise Unreadable(f"{path} is empty")
    return [(number, line.split("\t")) for number, line in enumerate(lines, 1)]


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: '{text}' is not a number")


def read_timing(path):
    session = {"path": path, "inputs": {}, "worst": {}, "boundary": {}, "crossing": {check: [] for check in CHECKS}}
    for line, fields in read_records(path):
        kind = fields[0]
        if kind == "session" and len(fields) == 5:
            session.update(kind=fields[1], view=fields[2], mode=fields[3], design=fields[4])
        elif kind == "input" and len(fields) == 3:
            session["inputs"][fields[1]] = fields[2]
        elif kind == "partitions" and len(fields) == 2:
            session["partitions"] = int(number(fields[1], path, line))
        elif kind in CHECKS and len(fields) == 4:
            session[kind] = {
                "wns": number(fields[1], path, line),
                "tns": number(fields[2], path, line),
                "failing": int(number(fields[3], path, line)),
            }
        elif kind == "boundary" and len(fields) in (5, 8):
            partition, direction, check = fields[1:4]
            slack = None if fields[4] == "none" else number(fields[4], path, line)
            session["boundary"][(partition, direction, check)] = slack
        elif kind in ("worst", "crossing") and len(fields) == 6 and fields[1] in CHECKS:
            record = {"slack": number(fields[2], path, line), "route": fields[3], "start": fields[4], "end": fields[5]}
            if kind == "worst":
                session["worst"][fields[1]] = record
            else:
                session["crossing"][fields[1]].append(record)
        else:
            raise Unreadable(f"{path}:{line}: unknown record '{fields[0]}'")
    for key in ("kind", "view", "mode", "partitions") + CHECKS:
        if key not in session:
            raise Unreadable(f"{path} has no {key} record")
    if "SDC" not in session["inputs"] or set(session["worst"]) != set(CHECKS):
        raise Unreadable(f"{path} lacks its constraints or a worst path")
    if session["partitions"] == 0 or not session["boundary"]:
        raise Unreadable(f"{path} holds no partition boundary")
    if all(slack is None for slack in session["boundary"].values()):
        raise Unreadable(f"{path}: no path crosses a partition boundary")
    return session


def read_pending(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def session_order(session):
    return (VIEW_ORDER.get(session["view"], 9), MODE_ORDER.get(session["mode"], 9), session["kind"])


def slack_text(value):
    return "-" if value is None else f"{value:.1f}"


def timing_report(args):
    flat = [read_timing(path) for path in args.flat]
    views = [read_timing(path) for path in args.views or []]
    for session in flat:
        if session["kind"] != "flat":
            raise Unreadable(f"{session['path']} is a {session['kind']} session, not flat")
    view_of = {(session["view"], session["mode"]): session for session in views}
    if args.views is not None:
        for session in flat:
            if (session["view"], session["mode"]) not in view_of:
                raise Unreadable(f"no views session for {session['view']} {session['mode']}")
    pending = read_pending(args.pending)

    lines = ["Flat timing of lre_top, with the partitions' netlists and parasitics (flat) and with their",
             "timing views (views). Slack in ps, from the sessions of flow/flat_timing.tcl. Only the flat",
             "sessions are judged here, and sign-off judges the top on the views.", ""]
    lines.append(f"{'corner':8} {'mode':6} {'kind':6} {'setup WNS':>10} {'TNS':>10} {'failing':>8} "
                 f"{'hold WNS':>10} {'TNS':>10} {'failing':>8}")
    for session in sorted(flat + views, key=session_order):
        setup, hold = session["setup"], session["hold"]
        lines.append(f"{session['view']:8} {session['mode']:6} {session['kind']:6} {setup['wns']:10.1f} "
                     f"{setup['tns']:10.1f} {setup['failing']:8d} {hold['wns']:10.1f} {hold['tns']:10.1f} "
                     f"{hold['failing']:8d}")

    lines += ["", "Worst path of each flat session", ""]
    for session in sorted(flat, key=session_order):
        for check in CHECKS:
            path = session["worst"][check]
            lines.append(f"{session['view']:8} {session['mode']:6} {check:6} {path['slack']:8.1f}  "
                         f"{path['route']:20} {path['start']} -> {path['end']}")

    lines += ["", "Worst slack at each partition's pins, flat / views. As a view, a path in ends at the pin, and a",
              "path out starts at the partition's clock pin.", ""]
    lines.append(f"{'corner':8} {'mode':6} {'partition':10} {'in setup':>15} {'in hold':>15} {'out setup':>15} "
                 f"{'out hold':>15}")
    for session in sorted(flat, key=session_order):
        partitions = sorted({key[0] for key in session["boundary"]})
        other = view_of.get((session["view"], session["mode"]))
        for partition in partitions:
            cells = []
            for direction in ("input", "output"):
                for check in CHECKS:
                    key = (partition, direction, check)
                    text = slack_text(session["boundary"].get(key))
                    if other is not None:
                        text += " / " + slack_text(other["boundary"].get(key))
                    cells.append(f"{text:>15}")
            lines.append(f"{session['view']:8} {session['mode']:6} {partition:10} " + " ".join(cells))

    lines += ["", f"Worst flat paths across a partition boundary, {args.paths} of each check", ""]
    for session in sorted(flat, key=session_order):
        for check in CHECKS:
            for path in session["crossing"][check][:args.paths]:
                lines.append(f"{session['view']:8} {session['mode']:6} {check:6} {path['slack']:8.1f}  "
                             f"{path['route']:20} {path['start']} -> {path['end']}")

    verdict = []
    failed = False
    for check in CHECKS:
        misses = [session for session in sorted(flat, key=session_order) if session[check]["wns"] < 0]
        key = PENDING_KEYS[check]
        for session in misses:
            figures = (f"flat {session['view']} {session['mode']} {session[check]['wns']:.1f} ps at "
                       f"{session[check]['failing']} endpoints")
            if key in pending:
                verdict.append(f"PENDING {check}: {figures}, listed under {key}")
            else:
                verdict.append(f"FAIL {check}: {figures}, and {args.pending} has no row {key}")
                failed = True
        if not misses:
            worst = min(flat, key=lambda session: session[check]["wns"])
            verdict.append(f"PASS {check}: worst {worst[check]['wns']:.1f} ps, flat {worst['view']} {worst['mode']}")
            if key in pending:
                verdict.append(f"FAIL {check}: {args.pending} lists {key}, but nothing fails under it")
                failed = True
    lines += ["", "Inputs", ""] + input_lines(flat + views) + [""] + verdict
    return lines, failed


def input_lines(sessions):
    files = sorted({path for session in sessions for path in session["inputs"].values()})
    lines = []
    for path in files:
        try:
            digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        lines.append(f"{digest[:16]}  {path}")
    return lines


def read_clocks(path):
    session = None
    rows = []
    inputs = {}
    for line, fields in read_records(path):
        if fields[0] == "session" and len(fields) == 5:
            session = {"kind": fields[1], "view": fields[2], "mode": fields[3], "design": fields[4]}
        elif fields[0] == "input" and len(fields) == 3:
            inputs[fields[1]] = fields[2]
        elif fields[0] == "clock" and len(fields) == 9:
            rows.append({
                "clock": fields[1], "scope": fields[2], "kind": fields[3],
                "count": int(number(fields[4], path, line)),
                "least": number(fields[5], path, line), "most": number(fields[6], path, line),
                "least_pin": fields[7], "most_pin": fields[8],
            })
        else:
            raise Unreadable(f"{path}:{line}: unknown record '{fields[0]}'")
    if session is None:
        raise Unreadable(f"{path} has no session record")
    if not any(row["scope"] == "all" and row["kind"] == "register" for row in rows):
        raise Unreadable(f"{path} measures no register")
    session.update(rows=rows, path=path, inputs=inputs)
    return session


def scope_order(scope):
    return (scope == "all", scope != "top", scope)


def clock_report(args):
    sessions = sorted((read_clocks(path) for path in args.files),
                      key=lambda session: (VIEW_ORDER.get(session["view"], 9), session["kind"] != "partition"))
    lines = ["Clock insertion delay in ps, from the func sessions of flow/flat_timing.tcl. Each clock pin is",
             "taken at the mean of its early and late arrival, and skew is the spread over the registers.",
             "A partition alone is clocked from its port through the BUFx2 driver of its constraints, and in",
             "the flat top from the tap at its clock pin (pin).", ""]
    lines.append(f"{'corner':8} {'level':10} {'clock':9} {'scope':14} {'registers':>9} {'pin':>7} {'min':>7} "
                 f"{'max':>7} {'skew':>6} {'memories':>8} {'min':>7} {'max':>7}")
    extremes = []
    for session in sessions:
        level = "partition" if session["kind"] == "partition" else "top, flat"
        by_key = {(row["clock"], row["scope"], row["kind"]): row for row in session["rows"]}
        for clock in sorted({row["clock"] for row in session["rows"]}):
            scopes = sorted({row["scope"] for row in session["rows"] if row["clock"] == clock}, key=scope_order)
            if session["kind"] == "partition":
                scopes = ["all"]
            elif len(scopes) == 2:
                scopes = scopes[:1]
            for scope in scopes:
                register = by_key.get((clock, scope, "register"))
                memory = by_key.get((clock, scope, "memory"))
                pin = by_key.get((clock, scope, "clock_pin"))
                name = session["design"] if session["kind"] == "partition" else scope
                text = f"{session['view']:8} {level:10} {clock:9} {name:14} "
                text += f"{register['count'] if register else 0:9d} "
                text += f"{pin['least']:7.1f} " if pin else f"{'-':>7} "
                if register:
                    text += (f"{register['least']:7.1f} {register['most']:7.1f} "
                             f"{register['most'] - register['least']:6.1f} ")
                else:
                    text += f"{'-':>7} {'-':>7} {'-':>6} "
                if memory:
                    text += f"{memory['count']:8d} {memory['least']:7.1f} {memory['most']:7.1f}"
                else:
                    text += f"{0:8d} {'-':>7} {'-':>7}"
                lines.append(text)
            register = by_key[(clock, "all", "register")]
            extremes.append(f"{session['view']:8} {level:10} {clock:9} earliest {register['least_pin']}")
            extremes.append(f"{'':8} {'':10} {'':9} latest {register['most_pin']}")
    lines += ["", "Registers at the extremes", ""] + extremes
    lines += ["", "Inputs", ""] + input_lines(sessions)
    return lines, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="flat timing against the views, with a verdict")
    timing.add_argument("--flat", nargs="+", required=True)
    timing.add_argument("--views", nargs="+")
    timing.add_argument("--pending", required=True)
    timing.add_argument("--paths", type=int, default=3)
    timing.add_argument("--out", required=True)
    clocks = commands.add_parser("clocks", help="insertion delay and skew at each level")
    clocks.add_argument("files", nargs="+")
    clocks.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines, failed = timing_report(args) if args.command == "timing" else clock_report(args)
    except (Unreadable, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        Path(args.out).write_text(f"ERROR {error}\n")
        sys.exit(2)
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

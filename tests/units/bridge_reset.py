#!/usr/bin/env python3
"""Unit bench runs of the APB register bridge under resets of one side, with a seeded fault."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

RTL = ["rtl/top/lre_regs.sv", "rtl/common/lre_sync.sv"]

# The seeded fault: the core reset clears the acknowledge whatever the request does
FAULT = ("      if (!request_sync)\n        acknowledge <= 1'b0;\n",
         "      acknowledge <= 1'b0;\n")

COUNTS = re.compile(r"BRIDGE CHECK COUNTS (\d+) captures judged, (\d+) response changes seen, "
                    r"(\d+) held changes judged, (\d+) failures")
FINDINGS = ("BRIDGE CHECK FAIL", "OUTCOME FAIL")
SUMMARY = ("BASELINE", "SWEEP", "BRIDGE CHECK MARGIN", "BRIDGE CHECK COUNTS", "BENCH")


def build(folder, bridge, threads):
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "lre_apb_bridge.sv"
    source.write_text(bridge)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads), "--top-module", "lre_bridge_tb",
               "-Mdir", str(folder / "obj"), "-o", "sim", str(HERE / "lre_bridge_tb.sv"),
               str(HERE / "lre_bridge_checks.sv"), str(source)] + [str(ROOT / name) for name in RTL]
    run = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(run.stdout + run.stderr)
    return run.returncode == 0


def simulate(folder, timeout, printed):
    """The run's verdict: passed, whether it failed with a finding, its summary lines and first findings."""
    start = time.time()
    try:
        run = subprocess.run([str(folder / "obj" / "sim"), f"+printed={printed}"], capture_output=True, text=True,
                             timeout=timeout)
        log = run.stdout + run.stderr
        code = run.returncode
    except subprocess.TimeoutExpired:
        log = f"killed after {timeout} s\n"
        code = None
    (folder / "run.log").write_text(log)
    lines = log.splitlines()
    findings = [line for line in lines if line.startswith(FINDINGS)]
    summary = [line for line in lines if line.startswith(SUMMARY)]
    counts = COUNTS.search(log)
    problems = []
    if code is None:
        problems.append(f"killed after {timeout} s")
    elif code != 0:
        problems.append(f"simulation exits with {code}")
    if not any(line.startswith("BENCH PASS") for line in lines):
        problems.append("no BENCH PASS line")
    if counts is None:
        problems.append("the checker's count line is missing, so the checker was not bound or did not finish")
    elif int(counts.group(1)) == 0 or int(counts.group(2)) == 0 or int(counts.group(3)) == 0:
        problems.append("the checker judged no capture, or saw no change of one kind")
    elif int(counts.group(4)) != 0:
        problems.append(f"the checker counts {counts.group(4)} failures")
    if findings:
        problems.append(f"{len(findings)} failure lines printed")
    return not problems, bool(findings), problems, summary, findings, time.time() - start


def show(summary, findings, problems):
    for line in summary:
        print(f"      {line}")
    for line in findings[:5]:
        print(f"      {line}")
    for problem in problems:
        print(f"      ({problem})")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Unit bench runs of the register bridge under resets of one side.")
    parser.add_argument("--bridge", default=str(ROOT / "rtl/top/lre_apb_bridge.sv"), help="bridge source to run")
    parser.add_argument("--out", default=str(ROOT / "build" / "units" / "bridge_reset"), help="scratch folder")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the bridge fails with a check or outcome failure, and skip the seeded fault")
    parser.add_argument("--jobs", type=int, default=4, help="threads of each build, at most 4")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a simulation may take")
    parser.add_argument("--printed", type=int, default=20, help="outcome failures that a run prints in full")
    args = parser.parse_args(argv)
    out = Path(args.out).resolve()
    threads = max(1, min(args.jobs, 4))
    bridge_path = Path(args.bridge).resolve()
    bridge = bridge_path.read_text()

    print(f"Bridge {bridge_path}")
    failed = 0

    folder = out / "bridge"
    start = time.time()
    if not build(folder, bridge, threads):
        print(f"FAIL  bridge: build failed, see {folder / 'build.log'}")
        return 1
    passed, finding, problems, summary, findings, seconds = simulate(folder, args.timeout, args.printed)
    if args.expect_fail:
        good = not passed and finding
        verdict = "fails as expected" if good else ("passes" if passed else "fails without a failure line")
    else:
        good = passed
        verdict = "passes" if passed else "fails"
    print(f"{'PASS' if good else 'FAIL'}  bridge {verdict}, {time.time() - start:.0f} s "
          f"(simulation {seconds:.0f} s), log {folder / 'run.log'}")
    show(summary, findings, problems if not good or args.expect_fail else [])
    failed += not good

    if args.expect_fail:
        print("SKIP  seeded fault: not run with --expect-fail")
    else:
        folder = out / "fault"
        start = time.time()
        if bridge.count(FAULT[0]) != 1:
            print(f"FAIL  seeded fault: the acknowledge's reset text is found {bridge.count(FAULT[0])} times, "
                  f"not once, in {bridge_path}")
            failed += 1
        elif not build(folder, bridge.replace(FAULT[0], FAULT[1]), threads):
            print(f"FAIL  seeded fault: build failed, see {folder / 'build.log'}")
            failed += 1
        else:
            passed, finding, problems, summary, findings, seconds = simulate(folder, args.timeout, args.printed)
            good = not passed and finding
            verdict = "is caught" if good else ("is not caught" if passed else "fails without a failure line")
            print(f"{'PASS' if good else 'FAIL'}  seeded fault (acknowledge cleared in reset) {verdict}, "
                  f"{time.time() - start:.0f} s, log {folder / 'run.log'}")
            show(summary, findings, [])
            failed += not good

    print("bridge under resets: " + ("PASS" if not failed else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

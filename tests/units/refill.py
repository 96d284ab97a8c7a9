#!/usr/bin/env python3
"""Unit bench runs of the intake, read store and dispatchers with slots refilled while a last beat waits."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

RTL = ["rtl/top/lre_intake.sv", "rtl/top/lre_read_store.sv", "rtl/top/lre_stream_slice.sv",
       "rtl/top/lre_reset_pipe.sv", "rtl/common/lre_clock_gate.sv", "rtl/common/lre_sram_256x256.sv",
       "rtl/models/ICGx2_ASAP7_75t_R.sv", "rtl/models/fakeram7_256x256.sv"]

# Seeded faults in the dispatcher, each with its edits (text, replacement) for the current dispatcher and,
# where they differ, for that of commit 09b9516
FAULTS = {
    # The fault of the lost-beat search: a refused read steps over one group of its word
    "refused read skips a group": [
        [("    position_group <= fetch_group;\n",
          "    position_group <= read_request && !read_grant ? fetch_group + 10'd1 : fetch_group;\n")],
        [("    end else if (issued) begin\n      if (!fetch_word_last) begin\n",
          "    end else if (read_request && !read_grant) begin\n      fetch_group <= fetch_group + 10'd1;\n"
          "    end else if (issued) begin\n      if (!fetch_word_last) begin\n")]],
    # The slot is released when the header is sent, so the intake may refill it while its words are read
    "slot released at the header": [
        [("            state <= STREAM;\n            region_sent <= 1'b1;\n",
          "            state <= STREAM;\n            region_sent <= 1'b1;\n            slot_release[turn] <= 1'b1;\n"),
         ("if (pop && head_final) begin\n            state <= IDLE;\n            slot_release[turn] <= 1'b1;\n",
          "if (pop && head_final) begin\n            state <= IDLE;\n")]],
    # The clock stops while only a waiting beat needs it, so the beat is not cleared once taken
    "clock gate ignores base_valid": [
        [("(state != IDLE) | base_valid | (|slot_complete)", "(state != IDLE) | (|slot_complete)")]],
}


def seed_fault(dispatcher, alternatives):
    """The dispatcher with the first set of edits whose texts it holds once each, or None."""
    for edits in alternatives:
        if all(dispatcher.count(old) == 1 for old, _ in edits):
            for old, new in edits:
                dispatcher = dispatcher.replace(old, new)
            return dispatcher
    return None


FIGURES = {
    "regions": r"(\d+) regions \(",
    "past a full slot": r"\((\d+) past a full slot",
    "cut": r"(\d+) cut",
    "header only": r"(\d+) header only",
    "beats": r"(\d+) beats checked",
    "waits": r"(\d+) waits",
    "refills": r"(\d+) refills,",
    "other slot filled": r"(\d+) other slot filled",
    "refills after the other slot filled": r"(\d+) refills after the other slot filled",
    "refilled regions checked": r"(\d+) checked, \d+ refused",
    "refused reads": r"(\d+) refused reads",
    "cycles": r"(\d+) cycles",
}


def build(folder, rtl, dispatcher, band, threads):
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "lre_dispatch.sv"
    source.write_text(dispatcher)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads), "--top-module", "lre_refill_tb",
               f"-GBAND={int(band)}", "-Mdir", str(folder / "obj"), "-o", "sim", str(HERE / "lre_refill_tb.sv"),
               str(source)] + [str(rtl / name if (rtl / name).exists() else ROOT / name) for name in RTL]
    run = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(run.stdout + run.stderr)
    return run.returncode == 0


def run_seed(folder, seed, regions, whole_beats):
    try:
        run = subprocess.run([str(folder / "obj" / "sim"), f"+seed={seed}", f"+regions={regions}"]
                             + (["+whole_beats"] if whole_beats else []),
                             capture_output=True, text=True, timeout=600)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        log = "killed after 600 s\n"
    (folder / f"seed{seed}.log").write_text(log)
    passed = "BENCH PASS" in log.splitlines() and "BENCH FAIL" not in log
    reason = next((line for line in log.splitlines() if line.startswith("BENCH FAIL")), log.strip()[-200:])
    summary = next((line for line in log.splitlines() if line.startswith("REFILL")), "")
    figures = {}
    for name, pattern in FIGURES.items():
        match = re.search(pattern, summary)
        figures[name] = int(match.group(1)) if match else 0
    return passed, reason, figures


def seed_list(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Unit bench runs with slots refilled while a last beat waits.")
    parser.add_argument("--rtl", default=str(ROOT), help="checkout whose top units are run (default: this one); "
                                                         "the reset register of the band comes from this one "
                                                         "where that checkout has none")
    parser.add_argument("--whole-beats", action="store_true",
                        help="send no partial beat inside a read, for an intake that rounds every beat")
    parser.add_argument("--out", default=str(ROOT / "build" / "units" / "refill"), help="scratch folder")
    parser.add_argument("--seeds", default="1-40", help="seeds of each clean build, as FIRST-LAST")
    parser.add_argument("--fault-seeds", default="1-10", help="seeds of each seeded fault")
    parser.add_argument("--regions", type=int, default=2000, help="regions a run")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once, and threads of each build")
    args = parser.parse_args(argv)
    out = Path(args.out).resolve()
    rtl = Path(args.rtl).resolve()

    dispatcher = (rtl / "rtl/top/lre_dispatch.sv").read_text()
    variants = [("dispatcher to partition", dispatcher, False, True),
                ("through the band's slices", dispatcher, True, True)]
    for name, alternatives in FAULTS.items():
        faulty = seed_fault(dispatcher, alternatives)
        if faulty is None:
            print(f"FAIL  seeded fault {name}: the dispatcher text was not found")
            return 1
        variants.append((f"seeded fault: {name}", faulty, False, False))

    print(f"RTL {rtl}")
    failed = 0
    for index, (name, text, band, clean) in enumerate(variants):
        folder = out / f"variant{index}"
        start = time.time()
        if not build(folder, rtl, text, band, args.jobs):
            print(f"FAIL  {name}: build failed, see {folder / 'build.log'}")
            failed += 1
            continue
        seeds = seed_list(args.seeds if clean else args.fault_seeds)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda seed: run_seed(folder, seed, args.regions, args.whole_beats), seeds))
        seconds = time.time() - start
        passes = sum(passed for passed, _, _ in results)
        totals = {figure: sum(figures[figure] for _, _, figures in results) for figure in FIGURES}
        if clean:
            good = passes == len(seeds) and totals["refills"] > 0
            first_failure = next((reason for passed, reason, _ in results if not passed), "")
            detail = ", ".join(f"{totals[figure]} {figure}" for figure in FIGURES)
            print(f"{'PASS' if good else 'FAIL'}  {name}: seeds {seeds[0]} to {seeds[-1]}, {passes} passed, "
                  f"{detail}, {seconds:.0f} s")
            if first_failure:
                print(f"      {first_failure}")
        else:
            good = passes == 0
            first_failure = next((reason for passed, reason, _ in results if not passed), "")
            print(f"{'PASS' if good else 'FAIL'}  {name}: {len(seeds) - passes} of {len(seeds)} seeds failed, "
                  f"{seconds:.0f} s")
            print(f"      {first_failure}")
        failed += not good
    print(f"{len(variants) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Proofs that the read store, a dispatcher and the band's register slices deliver every group once and in order."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from search_mutants import CLOCK_GATE_MODEL

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# Makes the clock rise or fall at every step of sby's global clock
CLOCK_TOGGLE_MODEL = """module clock_toggle (input clk);
  reg last;
  always @($global_clock) last <= clk;
  always @* assume (clk != last);
endmodule
"""

# Cycles in which a beat must be taken while ready is high and no write takes the bank (the slices' harness
# allows SLICES + 2)
DISPATCH_PROGRESS = 5
DISPATCH_DEPTH = 2 * DISPATCH_PROGRESS + 6
COVER_DEPTH = 40
FAULT_DEPTH = 40
SLICE_DEPTH = 20
REFILL_FAULT_DEPTH = 32

# The seeded fault of the lost-beat search: a refused read steps over one group of its word. Each dispatcher
# version gets the same change in its own fetch registers.
FAULTS = {
    "current": ("    position_group <= fetch_group;\n",
                "    position_group <= read_request && !read_grant ? fetch_group + 10'd1 : fetch_group;\n"),
    "09b9516": ("    end else if (issued) begin\n      if (!fetch_word_last) begin\n",
                "    end else if (read_request && !read_grant) begin\n      fetch_group <= fetch_group + 10'd1;\n"
                "    end else if (issued) begin\n      if (!fetch_word_last) begin\n"),
}
LEMMAS = {"current": "dispatch_lemmas.svh", "09b9516": "dispatch_lemmas_09b9516.svh"}

# The refill case's seeded fault releases the slot when the header is sent, so that the slot can be
# refilled while its words are still being read. The text is the same in both dispatcher versions.
EARLY_RELEASE = [
    ("            state <= STREAM;\n            region_sent <= 1'b1;\n",
     "            state <= STREAM;\n            region_sent <= 1'b1;\n            slot_release[turn] <= 1'b1;\n"),
    ("if (pop && head_final) begin\n            state <= IDLE;\n            slot_release[turn] <= 1'b1;\n",
     "if (pop && head_final) begin\n            state <= IDLE;\n"),
]

# The slice's seeded fault drops a beat that waits in the skid register.
SLICE_FAULT = ("main_valid <= skid_valid | accept;", "main_valid <= accept;")


def dispatcher_version(text):
    """The fetch position moved into registers behind the read grant in commit 55d4347."""
    return "current" if "position_group" in text else "09b9516"


def run_sby(folder, options, engine, script, files):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "run.sby").write_text(f"""[options]
{options}

[engines]
{engine}

[script]
{script}

[files]
{chr(10).join(str(f) for f in files)}
""")
    start = time.time()
    try:
        run = subprocess.run(["sby", "-f", "run.sby"], cwd=folder, capture_output=True, text=True, timeout=3600,
                             env=dict(os.environ, TMPDIR="/tmp"))
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode() + "\nTIMEOUT\n"
    except FileNotFoundError as error:
        log = f"{error}\n"
    (folder / "sby.log").write_text(log)
    seconds = time.time() - start
    status = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    return (status[-1] if status else "ERROR"), seconds, log


def dispatch_job(rtl, folder, mode, dispatcher):
    """One sby run of the dispatcher harness: proof, cover or the seeded fault."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "clock_gate_model.v").write_text(CLOCK_GATE_MODEL)
    (folder / "clock_toggle.v").write_text(CLOCK_TOGGLE_MODEL)
    (folder / "lre_dispatch.sv").write_text(dispatcher)
    version = dispatcher_version(dispatcher)
    harness = (HERE / "dispatch_beats.sv").read_text()
    lemmas = (HERE / LEMMAS[version]).read_text()
    refill = mode.startswith("refill")
    if mode in ("fault", "refill fault"):
        lemmas = "  logic lemmas;\n\n  assign lemmas = 1'b1;\n"
    if mode == "fault":
        # Only the checks at the output, so that the trace shows the beat that the fault loses
        claim = "    assert (!faults && lemmas && !stuck);"
        if claim not in harness:
            return "ERROR", 0.0, "seeded fault: the harness's assertion was not found"
        harness = harness.replace(claim, "    assert (!beat_unowed && !beat_wrong && !held_changed);")
    (folder / "dispatch_beats.sv").write_text(harness)
    (folder / "dispatch_lemmas.svh").write_text(lemmas)

    files = [folder / name for name in ("clock_gate_model.v", "clock_toggle.v", "lre_dispatch.sv",
                                        "dispatch_beats.sv", "dispatch_lemmas.svh")]
    files += [rtl / "rtl/common/lre_clock_gate.sv", rtl / "rtl/common/lre_sram_256x256.sv",
              rtl / "rtl/top/lre_read_store.sv"]
    sources = "lre_clock_gate.sv lre_sram_256x256.sv lre_read_store.sv lre_dispatch.sv dispatch_beats.sv"
    script = f"""read_verilog clock_gate_model.v
read_verilog -formal clock_toggle.v
read_slang -G PROGRESS={DISPATCH_PROGRESS} -G REFILL={int(refill)} {sources} --top dispatch_beats
prep -top dispatch_beats
memory_map
opt_clean"""
    options = {"prove": f"mode prove\ndepth {DISPATCH_DEPTH}",
               "cover": f"mode cover\ndepth {COVER_DEPTH}",
               "fault": f"mode bmc\ndepth {FAULT_DEPTH}",
               "refill prove": f"mode prove\ndepth {DISPATCH_DEPTH}",
               "refill cover": f"mode cover\ndepth {COVER_DEPTH}",
               "refill fault": f"mode bmc\ndepth {REFILL_FAULT_DEPTH}"}[mode]
    engine = "abc bmc3" if mode in ("fault", "refill fault") else "smtbmc yices"
    return run_sby(folder, options + "\nmulticlock on", engine, script, files)


def slice_job(rtl, folder, slices, fault):
    folder.mkdir(parents=True, exist_ok=True)
    text = (rtl / "rtl/top/lre_stream_slice.sv").read_text()
    if fault:
        if SLICE_FAULT[0] not in text:
            return "ERROR", 0.0, "seeded fault: the slice's valid update was not found"
        text = text.replace(*SLICE_FAULT)
    (folder / "lre_stream_slice.sv").write_text(text)
    files = [folder / "lre_stream_slice.sv", HERE / "stream_slices.sv"]
    script = f"""read_slang -G SLICES={slices} lre_stream_slice.sv stream_slices.sv --top stream_slices
prep -top stream_slices"""
    options = f"mode bmc\ndepth {SLICE_DEPTH}" if fault else f"mode prove\ndepth {SLICE_DEPTH}"
    return run_sby(folder, options, "smtbmc yices", script, files)


def read_vcd(path):
    """Values by signal name at each time of a VCD trace."""
    codes = {}
    scope = []
    rows = []
    current = {}
    time_now = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if time_now is not None:
                rows.append(dict(current))
            time_now = int(words[0][1:])
        elif words[0][0] == "b":
            for name in codes.get(words[1], []):
                current[name] = words[0][1:]
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in codes.get(words[0][1:], []):
                current[name] = words[0][0]
    rows.append(dict(current))
    return rows


# The harness's sticky faults, for a trace that fails before a wrong beat is taken
STICKY_FAULTS = ("read_unexpected", "beat_unowed", "beat_wrong", "held_changed", "read_outside", "release_outside",
                 "refill_released")

# Seeded faults whose first wrong beat is reported, by the scratch folder of their run
STORIES = {"dispatcher, seeded fault": "fault", "dispatcher with refills, seeded fault": "refill_fault",
           "dispatcher with refills, slot released at the header": "refill_early"}


def fault_story(folder):
    """The first wrong beat at the dispatcher's output in the seeded fault's trace."""
    traces = sorted(folder.glob("run/engine_*/trace*.vcd"))
    if not traces:
        return "no trace"
    rows = read_vcd(traces[0])
    edges = 0
    for before, after in zip(rows, rows[1:]):
        if before.get("clk") == "0" and after.get("clk") == "1":
            edges += 1
            if before.get("transfer") == "1" and (before.get("base_data") != before.get("expected_data")
                                                  or before.get("base_last") != before.get("expected_last")):
                got = int(before["base_data"], 2)
                expected = int(before["expected_data"], 2)
                return (f"edge {edges}: beat {got:#010x} (slot {got >> 10 & 1}, group {got & 0x3ff}) taken where "
                        f"{expected:#010x} (group {expected & 0x3ff}) was due")
    flags = [name for name in STICKY_FAULTS if rows[-1].get(name) == "1"]
    return f"no wrong beat in the trace, and it ends with {', '.join(flags) or 'no sticky fault'} set"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove that the read store, a dispatcher and the band's slices "
                                                 "deliver every group once and in order.")
    parser.add_argument("--rtl", default=str(ROOT), help="checkout whose rtl/ is proved (default: this one)")
    parser.add_argument("--out", default=str(ROOT / "build" / "proofs" / "dispatch_beats"), help="scratch folder")
    parser.add_argument("--jobs", type=int, default=4, help="sby runs at once")
    parser.add_argument("--refill", action="store_true",
                        help="only the claims in which a slot may turn complete again while its previous region's "
                             "last beat waits (proof, cover and seeded faults)")
    args = parser.parse_args(argv)
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()

    dispatcher = (rtl / "rtl/top/lre_dispatch.sv").read_text()
    version = dispatcher_version(dispatcher)
    old, new = FAULTS[version]
    if old not in dispatcher:
        print("FAIL  seeded fault: the fetch register update was not found")
        return 1
    faulty = dispatcher.replace(old, new, 1)
    early = dispatcher
    for text, replacement in EARLY_RELEASE:
        if early.count(text) != 1:
            print("FAIL  seeded fault: the slot release was not found")
            return 1
        early = early.replace(text, replacement)

    # Each claim: (name, job, verdict that passes)
    claims = [
        ("dispatcher and read store, proof", lambda: dispatch_job(rtl, out / "proof", "prove", dispatcher), "PASS"),
        ("dispatcher and read store, cover", lambda: dispatch_job(rtl, out / "cover", "cover", dispatcher), "PASS"),
        ("dispatcher, seeded fault", lambda: dispatch_job(rtl, out / "fault", "fault", faulty), "FAIL"),
    ]
    for slices in (1, 2, 3, 4):
        claims.append((f"{slices} slices, proof",
                       lambda slices=slices: slice_job(rtl, out / f"slices{slices}", slices, False), "PASS"))
    claims.append(("4 slices, seeded fault", lambda: slice_job(rtl, out / "slices_fault", 4, True), "FAIL"))
    refill_claims = [
        ("dispatcher with refills, proof",
         lambda: dispatch_job(rtl, out / "refill_proof", "refill prove", dispatcher), "PASS"),
        ("dispatcher with refills, cover",
         lambda: dispatch_job(rtl, out / "refill_cover", "refill cover", dispatcher), "PASS"),
        ("dispatcher with refills, seeded fault",
         lambda: dispatch_job(rtl, out / "refill_fault", "refill fault", faulty), "FAIL"),
        ("dispatcher with refills, slot released at the header",
         lambda: dispatch_job(rtl, out / "refill_early", "refill fault", early), "FAIL"),
    ]
    claims = refill_claims if args.refill else claims + refill_claims

    print(f"RTL {rtl} (dispatcher version {version})")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda claim: claim[1](), claims))

    failed = 0
    for (name, _, wanted), (status, seconds, log) in zip(claims, results):
        good = status == wanted
        failed += not good
        detail = ""
        if name in STORIES and status == "FAIL":
            detail = f", {fault_story(out / STORIES[name])}"
        print(f"{'PASS' if good else 'FAIL'}  {name}: sby {status} in {seconds:.0f} s{detail}")
    print(f"{len(claims) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

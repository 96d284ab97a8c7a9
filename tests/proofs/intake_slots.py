#!/usr/bin/env python3
"""Proofs that the intake keeps to what the dispatcher proof assumes of its slots, descriptors and writes."""

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from dispatch_beats import CLOCK_TOGGLE_MODEL, run_sby
from search_mutants import CLOCK_GATE_MODEL

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

PROOF_DEPTH = 12
COVER_DEPTH = 40
FAULT_DEPTH = 40

# Claim bits of the harness
WRITE, VALID, HELD, TURN, RELEASE = 1, 2, 4, 8, 16

# Seeded faults: the claim that must fail, and the change, given for each intake version as
# (text, replacement). Every fault must match exactly one version's text.
FAULTS = [
    ("write", WRITE, "the closing write repeats while its slot is complete", [
        ("store_write_valid <= place_complete | place_close;",
         "store_write_valid <= place_complete | place_close | store_write_valid & slot_complete[store_write_slot];"),
        ("store_write_valid <= word_complete | (operation_end & (offset != 3'd0));",
         "store_write_valid <= word_complete | (operation_end & (offset != 3'd0))"
         " | store_write_valid & slot_complete[store_write_slot];"),
    ]),
    ("valid", VALID, "the reference end is written one group late", [
        ("<= pack_reference_end;", "<= pack_reference_end + 11'd1;"),
    ]),
    ("held", HELD, "the closing write rewrites its slot's descriptor", [
        ("      if (close_write[slot]) begin\n        slot_end[slot] <= pack_read_start;",
         "      if (close_write[slot] || (store_write_valid && store_write_slot == 3'(slot))) begin\n"
         "        slot_end[slot] <= pack_read_start;"),
        ("    if (operation_end) begin\n      slot_end[pack_slot] <= pack_read_start;",
         "    if (operation_end || store_write_valid) begin\n      slot_end[pack_slot] <= pack_read_start;"),
    ]),
    ("turn", TURN, "the fill pointer does not move at an open", [
        ("fill_pointer[choice_partition] <= ~fill_pointer[choice_partition];",
         "fill_pointer[choice_partition] <= fill_pointer[choice_partition];"),
    ]),
    ("release", RELEASE, "a release frees the next partition's slot of the same number", [
        ("        if (slot_release[slot])\n          slot_state[slot] <= SLOT_FREE;",
         "        if (slot_release[3'(slot + 6)])\n          slot_state[slot] <= SLOT_FREE;"),
    ]),
]


def intake_version(text):
    """Defines for the lemmas: the place stage came in at 55d4347, and the slot's room at a5e5948."""
    if "close_write" not in text:
        return "09b9516", ["INTAKE_NO_PLACE"]
    if "pack_room" in text:
        return "a5e5948", ["INTAKE_ROOM"]
    return "55d4347", ["INTAKE_NEAR_END"]


def seed(text, changes):
    for old, new in changes:
        if text.count(old) == 1:
            return text.replace(old, new)
    return None


def intake_job(rtl, folder, mode, intake, checks=0x1f):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "clock_gate_model.v").write_text(CLOCK_GATE_MODEL)
    (folder / "clock_toggle.v").write_text(CLOCK_TOGGLE_MODEL)
    (folder / "lre_intake.sv").write_text(intake)
    _, defines = intake_version(intake)
    files = [folder / "clock_gate_model.v", folder / "clock_toggle.v", folder / "lre_intake.sv",
             rtl / "rtl/common/lre_clock_gate.sv", HERE / "intake_slots.sv", HERE / "intake_lemmas.svh"]

    # A seeded fault runs without the lemmas, so that only its own claim can fail
    lemmas = 0 if mode == "fault" else 1
    options = " ".join(f"-D {define}" for define in defines) + f" -G CHECKS={checks} -G LEMMAS={lemmas}"
    script = f"""read_verilog clock_gate_model.v
read_verilog -formal clock_toggle.v
read_slang {options} lre_clock_gate.sv lre_intake.sv intake_slots.sv --top intake_slots
prep -top intake_slots"""
    settings = {"prove": f"mode prove\ndepth {PROOF_DEPTH}",
                "cover": f"mode cover\ndepth {COVER_DEPTH}",
                "fault": f"mode bmc\ndepth {FAULT_DEPTH}"}[mode]
    engine = "abc bmc3" if mode == "fault" else "smtbmc yices"
    return run_sby(folder, settings + "\nmulticlock on", engine, script, files)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove the intake's slot states, descriptors and read-store writes.")
    parser.add_argument("--rtl", default=str(ROOT), help="checkout whose rtl/ is proved (default: this one)")
    parser.add_argument("--out", default=str(ROOT / "build" / "proofs" / "intake_slots"), help="scratch folder")
    parser.add_argument("--jobs", type=int, default=4, help="sby runs at once")
    args = parser.parse_args(argv)
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()

    intake = (rtl / "rtl/top/lre_intake.sv").read_text()
    version, _ = intake_version(intake)

    # Each claim: (name, job, verdict that passes)
    claims = [
        ("intake, proof", lambda: intake_job(rtl, out / "proof", "prove", intake), "PASS"),
        ("intake, cover", lambda: intake_job(rtl, out / "cover", "cover", intake), "PASS"),
    ]
    for name, check, _, changes in FAULTS:
        faulty = seed(intake, changes)
        if faulty is None:
            claims.append((f"{name}, seeded fault", lambda: ("ERROR", 0.0, "the fault's text was not found"), "FAIL"))
            continue
        claims.append((f"{name}, seeded fault",
                       lambda name=name, check=check, faulty=faulty: intake_job(rtl, out / f"fault_{name}", "fault",
                                                                                faulty, check),
                       "FAIL"))

    print(f"RTL {rtl} (lemmas for the intake of {version})")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda claim: claim[1](), claims))

    failed = 0
    for (name, _, wanted), (status, seconds, log) in zip(claims, results):
        good = status == wanted
        failed += not good
        detail = ""
        if status == "ERROR":
            errors = re.findall(r"ERROR.*", log)
            detail = f", {errors[0] if errors else log.strip().splitlines()[-1:]}"
        print(f"{'PASS' if good else 'FAIL'}  {name}: sby {status} in {seconds:.0f} s{detail}")
    print(f"{len(claims) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Proof that top mutant 99 (a node bank's clear_done held at 1) changes no output of the partition."""

import argparse
import os
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BANK = ROOT / "rtl" / "part" / "lre_node_bank.sv"
CONTROL = ROOT / "rtl" / "part" / "lre_part_ctrl.sv"

# A part still open after this is undecided, which fails.
TIME_LIMIT = 1800
WRONG_DEPTH = 12

# The seeded fault of claim 1: the mutant bank also takes a grant's key with bit 0 inverted.
KEY_LOAD = "      address_key <= grant_key;\n"

CLEAR_DONE = "      clear_done <= clearing && !clear_start && (clear_address == 8'hff);\n"

# The kit's clock gate: the enable passes a latch that is open while the clock is low.
CLOCK_GATE_MODEL = """module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# The macros' read data comes in on ports, and their pins go out
PORTS = """,
  input  logic [127:0] proof_node_data,
  input  logic [63:0]  proof_count_data_0,
  input  logic [63:0]  proof_count_data_1,
  input  logic [63:0]  proof_score_data,
  output logic         proof_node_enable,
  output logic         proof_node_write,
  output logic [7:0]   proof_node_address,
  output logic [127:0] proof_node_write_data,
  output logic [1:0]   proof_count_read_enable,
  output logic [6:0]   proof_count_read_address,
  output logic [1:0]   proof_count_write_enable,
  output logic [6:0]   proof_count_write_address,
  output logic [63:0]  proof_count_write_data,
  output logic         proof_score_enable,
  output logic         proof_score_write,
  output logic [7:0]   proof_score_address,
  output logic [63:0]  proof_score_write_data
);
"""

PIN_ASSIGNS = """
  assign proof_node_enable = node_enable;
  assign proof_node_write = node_write;
  assign proof_node_address = node_address;
  assign proof_node_write_data = node_write_data;
  assign proof_count_read_enable = count_read_enable;
  assign proof_count_read_address = count_read_address;
  assign proof_count_write_enable = count_write_enable;
  assign proof_count_write_address = count_write_address;
  assign proof_count_write_data = count_write_data;
  assign proof_score_enable = score_enable;
  assign proof_score_write = score_write;
  assign proof_score_address = score_address;
  assign proof_score_write_data = score_write_data;
"""


def cut(text, start_marker, end_marker, replacement):
    start = text.index(start_marker)
    end = text.index(end_marker, start) + len(end_marker)
    return text[:start] + replacement + text[end:]


def proof_bank(name, mutant):
    """The bank with its macros cut out.

    Two banks that drive the same pins on every access hold the same words, so both may read the same
    free data, as long as the claim also holds the pins alike."""
    text = BANK.read_text().replace("module lre_node_bank #(", f"module {name} #(", 1)
    text = cut(text, "  output logic [63:0]  score_read_data\n);\n", "\n);\n",
               "  output logic [63:0]  score_read_data" + PORTS)
    text = cut(text, "  lre_sram_256x128 u_node_table (", ");", "  assign node_read_data = proof_node_data;")
    text = cut(text, "  for (genvar r = 0; r < 2; r++) begin : g_count", "    );\n  end\n",
               "  assign count_table_data[0] = proof_count_data_0;\n"
               "  assign count_table_data[1] = proof_count_data_1;\n")
    text = cut(text, "  lre_sram_256x64 u_score_table (", ");", "  assign score_read_data = proof_score_data;")
    end = text.rindex("endmodule")
    text = text[:end] + PIN_ASSIGNS.lstrip("\n") + "\n" + text[end:]
    # Each gated flop becomes a flop on core_clk that loads under its gate's enable. The kit's gate passes a
    # clock edge exactly when its enable was set through the low phase before it, and every enable here comes
    # from flops and the bank's inputs, so the two agree, and the proof then has a single clock.
    assert text.count("  always_ff @(posedge bank_clk) begin") == 14
    text = text.replace("  always_ff @(posedge bank_clk) begin",
                        "  always_ff @(posedge core_clk) if (bank_clock_enable || test_enable) begin")
    assert text.count("    always_ff @(posedge entry_clk) begin") == 1
    text = text.replace("    always_ff @(posedge entry_clk) begin",
                        "    always_ff @(posedge core_clk) if (buffer_load[i] || test_enable) begin")
    if mutant:
        assert text.count(CLEAR_DONE) == 1
        text = text.replace(CLEAR_DONE, "      clear_done <= 1'b1;\n")
    if mutant == "fault":
        assert text.count(KEY_LOAD) == 1
        text = text.replace(KEY_LOAD, KEY_LOAD.replace("grant_key;", "grant_key ^ 62'd1;"))
    return text


# Bank inputs other than the clock, reset, test enable and clear_start, with their widths
FREE_INPUTS = [("grant_valid", 1), ("grant_bucket", 8), ("grant_key", 62), ("grant_pred_base", 2),
               ("grant_has_pred", 1), ("grant_is_ref", 1), ("queue_pending", 1), ("search_mode", 1),
               ("search_node_enable", 1), ("search_node_write", 1), ("search_node_address", 8),
               ("search_node_write_data", 128), ("search_count_enable", 1), ("search_count_address", 8),
               ("search_score_enable", 1), ("search_score_write", 1), ("search_score_address", 8),
               ("search_score_write_data", 64), ("proof_node_data", 128), ("proof_count_data_0", 64),
               ("proof_count_data_1", 64), ("proof_score_data", 64)]

OUTPUTS = [("bank_accept", 1), ("busy", 1), ("table_full", 1), ("retire", 1), ("clear_done", 1),
           ("node_read_data", 128), ("count_read_data", 64), ("score_read_data", 64), ("proof_node_enable", 1),
           ("proof_node_write", 1), ("proof_node_address", 8), ("proof_node_write_data", 128),
           ("proof_count_read_enable", 2), ("proof_count_read_address", 7), ("proof_count_write_enable", 2),
           ("proof_count_write_address", 7), ("proof_count_write_data", 64), ("proof_score_enable", 1),
           ("proof_score_write", 1), ("proof_score_address", 8), ("proof_score_write_data", 64)]


def declare(direction, name, width):
    return f"  {direction} logic [{width - 1}:0] {name}"


def miter(top, copies, body):
    """A module with two banks on a shared clock, reset, test enable and clear_start. copies names each bank's
    module, wire prefix and input suffix; banks with the same suffix share their other inputs too."""
    suffixes = sorted({suffix for _, _, suffix in copies})
    ports = [declare("input", name, 1) for name in ("core_clk", "reset_n", "test_enable", "clear_start")]
    ports += [declare("input", name + suffix, width) for suffix in suffixes for name, width in FREE_INPUTS]
    lines = [f"module {top} (", ",\n".join(ports), ");", ""]
    for module, prefix, suffix in copies:
        lines += [declare("", f"{prefix}_{name}", width).replace("   logic", "  logic") + ";"
                  for name, width in OUTPUTS]
        connections = [f"    .{name} ({name})" for name in ("core_clk", "reset_n", "test_enable", "clear_start")]
        connections += [f"    .{name} ({name}{suffix})" for name, _ in FREE_INPUTS]
        connections += [f"    .{name} ({prefix}_{name})" for name, _ in OUTPUTS]
        lines += ["", f"  {module} u_{prefix} (", ",\n".join(connections), "  );", ""]
    return "\n".join(lines) + body + "\nendmodule\n"


# Claim 1: the mutant bank matches the original at every output except clear_done, drives its macros alike,
# and reports its clear done whenever the original does. The crossbar grants a bank only when its queue holds
# a k-mer and the bank accepts (grant_valid = queue_pending & bank_accept), which is assumed here. The test
# enable is held at 0: with it set, every clock runs and the write buffer loads in every cycle, which only scan
# shift does.
#
# What makes the claim inductive is that the two banks agree on every valid flag and on the clear state, on each
# stage's contents while the stage is valid, and on every write buffer entry. The mutant's clock also runs in
# cycles where the original is gated, and the stage contents that it loads then are never read. All of it as one
# property had not finished after an hour, so each part is proved alone, assuming that every part held in all
# earlier cycles. A part that fails first is then caught in its own run, so the parts together hold for all time.
OUTPUT_CLAIMS = [
    ("", "bank_accept"), ("", "busy"), ("", "table_full"), ("", "retire"), ("", "count_read_data"),
    ("", "proof_node_enable"),
    ("original_proof_node_enable", "proof_node_write"),
    ("original_proof_node_enable", "proof_node_address"),
    ("original_proof_node_enable && original_proof_node_write", "proof_node_write_data"),
    ("", "proof_count_read_enable"),
    ("original_proof_count_read_enable != 2'b00", "proof_count_read_address"),
    ("", "proof_count_write_enable"),
    ("original_proof_count_write_enable != 2'b00", "proof_count_write_address"),
    ("original_proof_count_write_enable != 2'b00", "proof_count_write_data"),
    ("", "proof_score_enable"),
    ("original_proof_score_enable", "proof_score_write"),
    ("original_proof_score_enable", "proof_score_address"),
    ("original_proof_score_enable && original_proof_score_write", "proof_score_write_data"),
]

STAGE_CONTENTS = {
    "address_valid": ["address_bucket", "address_key", "address_pred_base", "address_has_pred", "address_is_ref",
                      "address_probe_count"],
    "compare_valid": ["compare_bucket", "compare_key", "compare_pred_base", "compare_has_pred", "compare_is_ref",
                      "compare_probe_count", "compare_target", "compare_forward", "compare_forward_image",
                      "compare_count_forward"],
    "count_valid": ["count_found", "count_probe", "count_drop", "count_slot", "count_bucket", "count_key",
                    "count_pred_base", "count_has_pred", "count_is_ref", "count_probe_count", "count_chain",
                    "count_word"],
    "write_valid": ["write_update", "write_bucket", "write_word"],
}

# Yices had not finished these parts in ten minutes, which other engines decide in about a minute.
ENGINES = {"state compare_forward_image": "abc pdr", "state count_found": "smtbmc z3",
           "state count_probe": "smtbmc z3", "state count_drop": "smtbmc z3"}


def same(signal):
    return f"(u_mutant.{signal} == u_original.{signal})"


def bank_parts(clear_claim):
    """Each part of claim 1 as a name and a Boolean expression on the miter."""
    parts = []
    for condition, port in OUTPUT_CLAIMS:
        equal = f"(mutant_{port} == original_{port})"
        parts.append((f"output {port}", f"!({condition}) || {equal}" if condition else equal))
    parts.append(("output clear_done", clear_claim))
    for signal in ("address_valid", "compare_valid", "count_valid", "write_valid", "buffer_valid", "drain_select",
                   "table_full", "clearing", "search_count_select"):
        parts.append((f"state {signal}", same(signal)))
    parts.append(("state drain within valid", "(u_original.drain_select & ~u_original.buffer_valid) == '0"))
    parts.append(("state chain before write",
                  "!(u_original.count_valid && u_original.count_chain) || u_original.write_valid"))
    for copy in ("original", "mutant"):
        parts.append((f"state {copy} found or probe", f"!(u_{copy}.count_found && u_{copy}.count_probe)"))
    parts.append(("state clear_address", f"!u_original.clearing || {same('clear_address')}"))
    for valid, signals in STAGE_CONTENTS.items():
        for signal in signals:
            parts.append((f"state {signal}", f"!u_original.{valid} || {same(signal)}"))
    parts.append(("state compare_count_word",
                  f"!(u_original.compare_valid && u_original.compare_count_forward) || {same('compare_count_word')}"))
    for entry in range(16):
        parts.append((f"state buffer entry {entry}",
                       f"{same(f'buffer_bucket[{entry}]')} && {same(f'buffer_image[{entry}]')}"))
    return parts


def bank_claim(clear_claim):
    parts = bank_parts(clear_claim)
    assigns = "\n".join(f"  assign holds[{index}] = {expression};" for index, (_, expression) in enumerate(parts))
    return f"""
  logic [{len(parts) - 1}:0] holds;

{assigns}

  logic past_valid;
  logic past_holds;

  always_ff @(posedge core_clk) begin
    past_valid <= 1'b1;
    past_holds <= &holds;
  end

  always_comb begin
    assume (!grant_valid || (queue_pending && original_bank_accept));
    assume (!test_enable);
    assume (!past_valid || past_holds);
    if (PART < 0)
      assert (&holds);
    else
      assert (holds[PART]);
  end
"""


# Claim 2: the clear sequence of an original bank, with every other term of its clock enable replaced by a free
# input, reports its clear done in the same cycles as a second copy that shares its clock, reset, test enable and
# clear_start. The free terms cover whatever work the bank has, so the four banks of a partition, which share
# those inputs, always report their clear done together.
ENABLE = "  assign bank_clock_enable = busy || clearing || clear_start || clear_done || search_mode || !reset_n;\n"


def clear_sequence():
    text = BANK.read_text()
    assert text.count(ENABLE) == 1
    start = text.index("  // Clear sequence\n  always_ff")
    end = text.index("  // Node table port", start)
    enable = ENABLE.replace("busy ||", "other_work ||").replace("search_mode ||", "")
    return f"""module clear_sequence (
  input  logic core_clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic clear_start,
  input  logic other_work,
  output logic clear_done
);

  logic       clearing;
  logic [7:0] clear_address;
  logic       bank_clk;
  logic       bank_clock_enable;

{enable}
  lre_clock_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (bank_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

{text[start:end]}endmodule
"""


LOCKSTEP = clear_sequence() + """
module bank_lockstep (
  input logic core_clk,
  input logic reset_n,
  input logic test_enable,
  input logic clear_start,
  input logic other_clear_start,
  input logic first_work,
  input logic second_work
);

  logic first_done;
  logic second_done;

  clear_sequence u_first (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .clear_start (clear_start),
    .other_work  (first_work),
    .clear_done  (first_done)
  );

  clear_sequence u_second (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .clear_start (SECOND_CLEAR_START),
    .other_work  (second_work),
    .clear_done  (second_done)
  );

  // The claim, and what makes it inductive: both copies are clearing in the same cycles, at the same address.
  // Outside a clear the address is not read, and it differs once a reset has cut a clear, because a clocked copy
  // then loads 0 and a gated one keeps its count.
  always_comb begin
    assert (first_done == second_done);
    assert (u_first.clearing == u_second.clearing);
    if (u_first.clearing)
      assert (u_first.clear_address == u_second.clear_address);
  end

endmodule
"""

# Claim 3: the partition control with bank 3's clear_done replaced by any signal that is set whenever the
# others are, which claim 1 gives for the mutant and claim 2 for the original, drives every output alike.
CONTROL_MITER = """module control_miter (
  input logic        clk,
  input logic        reset_n,
  input logic        header_taken,
  input logic        region_reference_present,
  input logic        region_input_done,
  input logic        reference_has_kmer,
  input logic [31:0] insertions,
  input logic [3:0]  bank_busy,
  input logic [3:0]  bank_table_full,
  input logic [3:0]  bank_retire,
  input logic        bank_done,
  input logic        mutant_done,
  input logic        search_done,
  input logic        search_cycle,
  input logic [3:0]  search_count,
  input logic        tx_done
);

  logic [88:0] original_outputs;
  logic [88:0] mutant_outputs;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        start_allowed;
    logic        clear_start;
    logic        search_mode;
    logic        search_start;
    logic        tx_start;
    logic [2:0]  tx_status;
    logic [3:0]  tx_count;
    logic [31:0] tx_insertions;
    logic [31:0] tx_build_cycles;

    lre_part_ctrl #(.LANES(4)) u_control (
      .clk                      (clk),
      .reset_n                  (reset_n),
      .start_allowed            (start_allowed),
      .header_taken             (header_taken),
      .region_reference_present (region_reference_present),
      .region_input_done        (region_input_done),
      .reference_has_kmer       (reference_has_kmer),
      .insertions               (insertions),
      .bank_busy                (bank_busy),
      .bank_table_full          (bank_table_full),
      .bank_retire              (bank_retire),
      .bank_clear_done          ({copy == 1 ? mutant_done : bank_done, {3{bank_done}}}),
      .clear_start              (clear_start),
      .search_mode              (search_mode),
      .search_start             (search_start),
      .search_done              (search_done),
      .search_cycle             (search_cycle),
      .search_count             (search_count),
      .tx_start                 (tx_start),
      .tx_status                (tx_status),
      .tx_count                 (tx_count),
      .tx_insertions            (tx_insertions),
      .tx_build_cycles          (tx_build_cycles),
      .tx_done                  (tx_done)
    );
  end

  assign original_outputs = {g_copy[0].start_allowed, g_copy[0].clear_start, g_copy[0].search_mode,
                             g_copy[0].search_start, g_copy[0].tx_start, g_copy[0].tx_status, g_copy[0].tx_count,
                             g_copy[0].tx_insertions, g_copy[0].tx_build_cycles};
  assign mutant_outputs = {g_copy[1].start_allowed, g_copy[1].clear_start, g_copy[1].search_mode,
                           g_copy[1].search_start, g_copy[1].tx_start, g_copy[1].tx_status, g_copy[1].tx_count,
                           g_copy[1].tx_insertions, g_copy[1].tx_build_cycles};

  always_comb begin
    assume (CONTROL_ASSUMPTION);
    assert (mutant_outputs == original_outputs);
  end

endmodule
"""

# Claims 2 and 3, each with its top, its text, the holes that make it right and wrong (a wrong claim must fail),
# and its engine. Claim 2 asserts what makes it inductive and runs as a k-induction of that depth, claim 3 runs
# PDR.
CLAIMS = {
    "lockstep": ("bank_lockstep", LOCKSTEP, {"SECOND_CLEAR_START": ("clear_start", "other_clear_start")},
                 "smtbmc", 6),
    "control": ("control_miter", CONTROL_MITER,
                {"CONTROL_ASSUMPTION": ("!bank_done || mutant_done", "1'b1")}, "abc pdr", 0),
}

RIGHT_CLEAR = "!original_clear_done || mutant_clear_done"
WRONG_CLEAR = "mutant_clear_done == original_clear_done"
BANKS = [("proof_bank_original", "original", ""), ("proof_bank_mutant", "mutant", "")]


def prove(folder, top, text, banks, engine, options, parameters=""):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "clock_gate_model.v").write_text(CLOCK_GATE_MODEL)
    (folder / "miter.sv").write_text(text)
    sources = ["lre_clock_gate.sv"]
    files = [folder / "clock_gate_model.v", ROOT / "rtl" / "common" / "lre_clock_gate.sv"]
    if banks in ("banks", "banks fault"):
        (folder / "bank_original.sv").write_text(proof_bank("proof_bank_original", False))
        (folder / "bank_mutant.sv").write_text(proof_bank("proof_bank_mutant", "fault" if banks == "banks fault"
                                                          else True))
        sources += ["bank_original.sv", "bank_mutant.sv"]
        files += [folder / "bank_original.sv", folder / "bank_mutant.sv"]
    elif banks == "control":
        sources.append("lre_part_ctrl.sv")
        files.append(CONTROL)
    sources.append("miter.sv")
    files.append(folder / "miter.sv")
    # Every register starts at zero and every input, clocks and reset included, is free.
    (folder / "proof.sby").write_text(f"""[options]
{options}

[engines]
{engine}

[script]
read_verilog clock_gate_model.v
read_slang {parameters}{" ".join(sources)} --top {top}
prep -top {top}
setundef -init -zero

[files]
{chr(10).join(str(f) for f in files)}
""")
    # The solvers run in a session of their own, so that a run past the time limit is stopped whole.
    run = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                           text=True, start_new_session=True)
    try:
        output, _ = run.communicate(timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        os.killpg(run.pid, signal.SIGKILL)
        output, _ = run.communicate()
        (folder / "sby.log").write_text(output)
        return f"UNDECIDED (stopped after {TIME_LIMIT} s)"
    (folder / "sby.log").write_text(output)

    # A failed proof may end in ERROR, because the trace of the latch model can't be written, so a failure that
    # the engine reports counts as FAIL.
    lines = output.splitlines()
    if any("DONE (PASS" in line for line in lines):
        return "PASS"
    if any("DONE (FAIL" in line or ("summary: engine_0" in line and "returned FAIL for basecase" in line)
           or ("summary: engine_0 (abc pdr) returned FAIL" in line) for line in lines):
        return "FAIL"
    if any("DONE (UNKNOWN" in line for line in lines):
        return "UNDECIDED"
    return f"ERROR (exit {run.returncode})"


def prove_bank(out, jobs):
    """Claim 1 part by part, then the whole claim with the wrong clear claim, which a bounded run must fail."""
    parts = bank_parts(RIGHT_CLEAR)
    right = miter("bank_miter", BANKS, bank_claim(RIGHT_CLEAR)).replace(
        "module bank_miter (", "module bank_miter #(parameter int PART = -1) (", 1)
    wrong = miter("bank_miter", BANKS, bank_claim(WRONG_CLEAR)).replace(
        "module bank_miter (", "module bank_miter #(parameter int PART = -1) (", 1)

    def part(index):
        name = parts[index][0]
        engine = ENGINES.get(name, "smtbmc yices")
        options = "mode prove" if engine == "abc pdr" else "mode prove\ndepth 1"
        return prove(out / f"bank99_bank_{index}", "bank_miter", right, "banks", engine, options, f"-G PART={index} ")

    with ThreadPoolExecutor(jobs) as pool:
        outcomes = list(pool.map(part, range(len(parts))))
    undecided = [f"{parts[index][0]} {outcome}" for index, outcome in enumerate(outcomes) if outcome != "PASS"]
    control = prove(out / "bank99_bank_wrong", "bank_miter", wrong, "banks", "smtbmc yices",
                    f"mode bmc\ndepth {WRONG_DEPTH}", "-G PART=-1 ")
    fault = prove(out / "bank99_bank_fault", "bank_miter", right, "banks fault", "smtbmc yices",
                  f"mode bmc\ndepth {WRONG_DEPTH}", "-G PART=-1 ")
    outcome = "PASS" if not undecided else "not PASS: " + ", ".join(undecided)
    print(f"       bank: {len(parts) - len(undecided)} of {len(parts)} parts proved, seeded fault {fault}")
    return outcome, control if fault == "FAIL" else f"{control} (seeded fault {fault})"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove that top mutant 99 changes no output of the partition.")
    parser.add_argument("--out", default=str(ROOT / "build" / "proofs"), help="scratch folder")
    parser.add_argument("--jobs", type=int, default=2, help="proofs run side by side")
    parser.add_argument("claims", nargs="*", help="claims to run (default all)")
    args = parser.parse_args(argv)

    # sby reads its file list from inside each folder, so the folder must not be relative.
    out = Path(args.out).resolve()
    failed = 0
    names = args.claims or ["bank"] + list(CLAIMS)
    for name in names:
        if name == "bank":
            outcome, control = prove_bank(out, args.jobs)
        else:
            top, text, holes, engine, depth = CLAIMS[name]
            right = text
            wrong = text
            for hole, (value, bad) in holes.items():
                right = right.replace(hole, value)
                wrong = wrong.replace(hole, bad)

            # A wrong claim must fail, so that the assertions are known to be live.
            banks = {"control": "control"}.get(name, "")
            options = "mode prove\nmulticlock on" + (f"\ndepth {depth}" if depth else "")
            outcome = prove(out / f"bank99_{name}", top, right, banks, engine, options)
            control = prove(out / f"bank99_{name}_wrong", top, wrong, banks, engine, options)
        good = outcome == "PASS" and control == "FAIL"
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name}: proof {outcome}, wrong claim {control}", flush=True)
    print(f"{len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

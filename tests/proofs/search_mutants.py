#!/usr/bin/env python3
"""Proofs that partition mutants 93 and 111 of lre_search change no output."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SEARCH = ROOT / "rtl" / "part" / "lre_search.sv"

# The kit's clock gate: the enable passes a latch that is open while the clock is low.
CLOCK_GATE_MODEL = """module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Each claim keeps the mutant's register beside the original one and asserts that the two agree wherever the
# original is read. compare_last is read only under compare_valid && compare_sweep. key_mask is read through
# issue_key (pending lookups), compare_key (compare_valid) and the walk states, none of them in IDLE.
CLAIMS = {
    "111": ("address_last set on lookups issued from pending", """
  logic proof_address_last;
  logic proof_read_last;
  logic proof_compare_last;

  always_ff @(posedge engine_clk) begin
    if (!reset_n || flush) begin
    end else if (probe)
      proof_address_last <= 1'b0;
    else if (pending != 5'd0)
      proof_address_last <= 1'b1;
    else if (sweep_issue)
      proof_address_last <= SWEEP_CHOICE;
  end

  always_ff @(posedge engine_clk) begin
    proof_read_last <= proof_address_last;
    proof_compare_last <= proof_read_last;
  end

  always_comb begin
    if (compare_valid && compare_sweep)
      assert (proof_compare_last == compare_last);
  end
""", {"SWEEP_CHOICE": ("(int'(sweep_index) == SWEEP_LAST)", "1'b1")}),
    "93": ("key_mask loaded in every IDLE cycle", """
  logic [61:0] proof_key_mask;

  always_ff @(posedge engine_clk) begin
    if (state == IDLE) begin
      for (int i = 0; i < 62; i++)
        proof_key_mask[i] <= (i < 2 * int'(kmer_length));
    end
  end

  always_comb begin
    if (READ_CONDITION)
      assert (proof_key_mask == key_mask);
  end
""", {"READ_CONDITION": ("state != IDLE || pending != 5'd0 || compare_valid", "1'b1")}),
}


def scratch_search(block):
    """lre_search with the claim's block before endmodule and without its own concurrent assertion."""
    text = SEARCH.read_text()
    start = text.index("  closed_score : assert property")
    text = text[:start] + text[text.index(");", start) + 2:]
    end = text.rindex("endmodule")
    return text[:end] + block + "\n" + text[end:]


def prove(folder, name, block):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "clock_gate_model.v").write_text(CLOCK_GATE_MODEL)
    (folder / "search.sv").write_text(scratch_search(block))
    files = [folder / "clock_gate_model.v", ROOT / "rtl" / "common" / "lre_clock_gate.sv",
             ROOT / "rtl" / "part" / "lre_candidate_list.sv", folder / "search.sv"]
    # Every register starts at zero and every input, clocks and reset included, is free.
    (folder / "proof.sby").write_text(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog clock_gate_model.v
read_slang lre_clock_gate.sv lre_candidate_list.sv search.sv --top lre_search
prep -top lre_search
setundef -init -zero

[files]
{chr(10).join(str(f) for f in files)}
""")
    run = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                         timeout=1800)
    (folder / "sby.log").write_text(run.stdout + run.stderr)

    # A failed proof ends in ERROR, because the trace of the latch model can't be written, so the verdict is
    # the engine's.
    for line in run.stdout.splitlines():
        if "summary: engine_0 (abc pdr) returned" in line:
            return line.split()[-1]
    return f"ERROR (exit {run.returncode})"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove that partition mutants 93 and 111 change no output.")
    parser.add_argument("--out", default=str(ROOT / "build" / "proofs"), help="scratch folder")
    args = parser.parse_args(argv)

    failed = 0
    for name, (change, block, holes) in CLAIMS.items():
        right = block
        wrong = block
        for hole, (value, bad) in holes.items():
            right = right.replace(hole, value)
            wrong = wrong.replace(hole, bad)

        # A wrong claim must fail, so that the assertion is known to be live.
        outcome = prove(Path(args.out).resolve() / f"mutant{name}", name, right)
        control = prove(Path(args.out).resolve() / f"mutant{name}_wrong", name, wrong)
        good = outcome == "PASS" and control == "FAIL"
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  mutant {name} ({change}): proof {outcome}, wrong claim {control}")
    print(f"{len(CLAIMS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

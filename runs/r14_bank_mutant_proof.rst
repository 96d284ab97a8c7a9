Top mutant 99
=============

Sign-off's mutant check at the top draws mutant 99, which holds ``clear_done`` of node bank 3 in ``u_part3`` at 1
once the bank's clock has run after reset. It survived every run of the check, the last in CI at commit f90cd6b
(19 of 20 control mutants caught). The four banks of a partition clear together, so the control's wait for their
clear ends in the same cycle, and the only effect is that bank 3's clock gate stays open. The bank clock check of
``tb/run_bench.sh`` fails the mutant, but sign-off's bench may not reach inside the design and does not compile it.
Sign-off's own proof of equivalence has about a minute and lists the mutant as a survivor.

The proof
---------

``tests/proofs/bank_mutant.py`` proves that the mutant changes no output of the partition, in three claims, each
run by sby from registers at zero with every input free:

- Bank. The mutated bank beside the original, with the same inputs, gives the same ``bank_accept``, ``busy``,
  ``table_full``, ``retire`` and read data, drives its node table, count files and score table alike whenever
  either is enabled, and reports its clear done whenever the original does.
- Lockstep. Two original banks on one clock, reset, test enable and ``clear_start`` report their clear done in the
  same cycles, with the other terms of their clock enables free.
- Control. ``lre_part_ctrl`` with bank 3's ``clear_done`` replaced by any signal that is set whenever the other
  three are drives every output as with four equal banks.

``clear_done`` goes only to the control (``lre_partition``), so the three claims together leave the partition's
ports unchanged. The bank claim cuts the macros out and gives both banks the same free read data, which is sound
because it also proves that they drive the same pins on every access. Its gated registers are written as
registers on ``core_clk`` that load under the gate's enable. The kit's gate passes an edge exactly when its enable
was set through the low phase, and every enable here comes from registers and the bank's inputs, so the two
agree. The crossbar's grant rule (``grant_valid = queue_pending && bank_accept``, line for line as in
``lre_xbar``) and a test enable of 0 are assumed.

The bank claim needs 62 lemmas on the two banks' registers: equal valid flags and clear state, equal stage
contents while a stage is valid, and equal write buffer entries. As a single k-induction of depth 1 to 3 on Yices,
and as PDR, it had not finished after 30 to 70 minutes when we stopped it. Proved one part at a time, with every
part assumed to have held in all earlier cycles, 77 of the 81 parts take a few seconds each on Yices. The four
on the compare stage's forwarded image and on the count stage's found, probe and drop flags had not finished in
ten minutes on Yices, and Z3 (found, probe, drop) and PDR (the forwarded image) decide them in about a minute. A
part that fails first is caught in its own run, so the parts together hold for all time.

Each claim also runs wrong and must fail: the clear done claimed equal to the original's (a bounded run of 12
steps), the second bank given a ``clear_start`` of its own, and the control given a bank 3 whose clear done is
free. A seeded fault, the mutant bank also taking a grant's key with bit 0 inverted, fails the bank claim at step
1.

=========  =============================  ===========  ============  ============
Claim      Engine                         Proof        Wrong claim   Seeded fault
=========  =============================  ===========  ============  ============
bank       Yices, Z3 and PDR, 81 parts    81 proved    failed        failed
lockstep   Yices, k-induction depth 6     proved       failed
control    PDR                            proved       failed
=========  =============================  ===========  ============  ============

The script took 3 min 22 s with two proofs side by side, on the RTL of commit 8a344c5 (the bank and the control
are unchanged since the freeze), while a sign-off ran on the same machine. It runs in ``make proofs`` and so in
CI.

What it leaves out
------------------

The proof stands in for the mutant in the project's list of survivors (``tb/README.rst``). Sign-off's own check
still counts mutant 99 as a survivor, and its figure stays 19 of 20, above its bar of 14. Scan shift, where the
test enable opens every gate, is outside the proof, and so is any effect on power, which is the mutant's only
effect.

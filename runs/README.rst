Runs
====

Each row is a run that decided something. Slack is setup at SS in ps (TNS in ns), hold is the worst hold slack
in ps at the corners that the run loaded, and the stage is the last one the run reached. Figures before
sign-off come from the flow's own timer. The macros have typical-only views, so every figure is an estimate
until sign-off. The records beside this file give the causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 12 9 10 14 16 10 10 8 6 18

   * - Run
     - Commit
     - Level
     - Stage
     - WNS / TNS
     - Hold
     - Overflow
     - Router DRC
     - Cells
     - Size
   * - first synthesis (``r01``)
     - 73b32f4
     - partition
     - synthesis
     - -151 / -72.4, ideal clocks
     - --
     - --
     - --
     - 53,582
     - 20,345 um2 of cells and macros
   * - first synthesis (``r01``)
     - 73b32f4
     - top
     - synthesis
     - -98 / -18.6, ideal clocks
     - --
     - --
     - --
     - 25,844
     - 16,332 um2
   * - first layout (``r03``)
     - 5dd44c4
     - partition
     - detailed route
     - -45 at global route
     - --
     - 0
     - 0
     - 39,045 before scan
     - 183.2 x 170.9 um
   * - first layout (``r03``)
     - 5dd44c4
     - top
     - detailed route
     - -158 at global route
     - about 14,000 hold buffers
     - 0
     - 0
     - 25,384 before scan
     - 950.4 x 191.2 um
   * - scan and views (``r03``)
     - 6f49666
     - partition
     - detailed route
     - +22.7 after the tree, +23.4 / 0 at global route
     - +5.1 (SS only)
     - 0
     - 0
     - 63,919 synthesized
     - 236.3 x 170.9 um
   * - scan and views (``r03``)
     - 6f49666
     - top
     - detailed route
     - -156.6 / -17.7 after the tree, -6.1 at global route
     - +5.9 (SS only), 5,178 hold buffers
     - 0
     - 0
     - 26,143 synthesized
     - 1162.9 x 191.2 um (6.08:1)
   * - 5:1 outline and trunk clock (``r03``)
     - e499d83
     - partition
     - detailed route
     - -47.1 / -0.06 placed, +6.3 after the tree, +9.3 / 0 at global route
     - +9.2 SS, +3.0 FF
     - 0
     - 0
     - 76,723 routed
     - 210.4 x 191.7 um, 65.4% utilization
   * - 5:1 outline and trunk clock (``r03``)
     - e499d83
     - top
     - detailed route
     - +28.4 placed, +16.1 after the tree, +56.9 / 0 at global route
     - +31.5 SS, +12.6 FF
     - 0
     - 0
     - 39,530 routed
     - 1059.7 x 212.0 um (5.000:1)
   * - whole sign-off (``r04``)
     - 1add37a
     - partition
     - sign-off
     - +24.6 / 0 (SS, func), sign-off's extraction
     - -4.8 func FF, -41.8 shift SS
     - 0
     - 0
     - 76,723 placed
     - IR drop 0.97%, DRC 0 beyond stock, LVS clean
   * - whole sign-off (``r05``)
     - 93f50c1
     - top
     - sign-off
     - setup met in func; -783 ps on the scan return in shift
     - -82 shift SS (fixed since), -6.9 func FF
     - 0
     - 0
     - 39,530 placed
     - IR drop 4.1% against 2.0%, LVS clean

   * - whole sign-off (``r07``)
     - e60991d
     - partition
     - sign-off
     - +24.0 / 0 (SS, func)
     - +8.9 FF
     - 0
     - 0
     - 63,427 synthesized
     - SIGNOFF PASS, IR drop 0.97%
   * - whole sign-off (``r07``)
     - e60991d
     - top
     - sign-off
     - +38.6 / 0 (SS, func)
     - -0.14 FF on one slice hop
     - 0
     - 0
     - 40,373 placed
     - IR drop 1.47%, DRC and LVS clean
   * - margin 30 ps (``r07``)
     - 92b10b5
     - top
     - sign-off slack only
     - -1.0
     - -1.4 FF at an SRAM pin
     - 0
     - 0
     - about 3,800 more hold buffers
     - --
   * - ECO by Vt swap (``r07``)
     - 8581a5c
     - top
     - sign-off without DRC
     - +38.6 / 0 (SS, func)
     - +5.8 FF
     - 0
     - 0
     - 40,373 placed
     - every check run passed
   * - make signoff, clean clone (``r08``)
     - cb4cda9
     - both
     - whole sign-off
     - +24.0 partition, +38.6 top (SS, func)
     - +8.9, +5.8 FF
     - 0
     - 0
     - 40,373 placed at the top
     - SIGNOFF PASS at both levels
   * - ECO by rule (``r10``)
     - ca2774b
     - both
     - sign-off slack and electrical
     - +24.0 partition, +38.6 top (SS, func)
     - +8.9, +5.8 FF
     - 0
     - 0
     - 40,373 placed at the top
     - the partition's ECO changed nothing, the top's made the old swap
   * - intake fix, whole runs (``r12``)
     - 7359261
     - both
     - whole sign-off with ``--record``
     - +24.0 partition, +16.9 top (SS, func)
     - +8.9, +13.7 FF
     - 0
     - 0
     - 40,433 placed at the top
     - SIGNOFF PASS at the partition; the top's faults check errored on a stale file name, 30 others passed
   * - top whole run (``r13``)
     - 3efe564
     - top
     - whole sign-off with ``--record``
     - +16.9 top (SS, func)
     - +13.7 FF
     - 0
     - 0
     - 40,433 placed at the top
     - SIGNOFF PASS at the top, on the layout of ``r12``; DRC draws 2 to 5 at the top and 7 at the partition clean
   * - make signoff, clean clone (``r15``)
     - f6d654e
     - both
     - whole sign-off
     - +24.0 partition, +16.9 top (SS, func)
     - +8.9, +13.7 FF
     - 0
     - 0
     - 40,433 placed at the top
     - SIGNOFF PASS at both levels, on the layouts of ``r12``
   * - release runs (``r16``)
     - 587992f
     - both
     - whole sign-off with ``--release``
     - +24.0 partition, +16.9 top (SS, func)
     - +8.9, +13.7 FF
     - 0
     - 0
     - 40,433 placed at the top
     - SIGNOFF PASS at both levels, release 1.0
   * - hold margins (``r17``)
     - ea0c6c0
     - both
     - hold timing of the ECO databases of ``r16``
     - --
     - +8.9, +13.8 FF extracted
     - --
     - --
     - 40,433 placed at the top
     - route stage estimates up to 7.1 ps (partition) and 5.3 ps (top) optimistic near the margin
   * - release 1.1 (``r18``)
     - bbd19ce, 9226b15, 8e3913a
     - both
     - whole sign-off (partition with ``--release``, top with ``--record``, then ``--release``)
     - +22.4 partition, +11.3 top (SS, func)
     - +12.1, +1.3 FF
     - 0
     - 0
     - 33,706 placed at the top
     - SIGNOFF PASS at both levels; hold buffers 783 and 2,621 (release 1.0 6,133 and 8,618)
   * - release 1.2, early-drop ECO (``r19``)
     - 66d4808, 0d789ca
     - both
     - ECO stage, then whole sign-off of the ECO configurations with ``--record``, then ``--release``
     - +22.4 partition, +11.3 top (SS, func)
     - +12.1, +1.3 FF
     - 0
     - 0
     - 30 cells added in the partition
     - SIGNOFF PASS at both levels; table_full region 1 from 9,202 to 6,443 cycles, long_chain's word 2 1,048,575
   * - bridge-reset ECO, first mend (``r20``)
     - 9967b69
     - top
     - ECO stage, four-state runs of the patched benches
     - +11.2 top, touched endpoints +90.4 (SS, func)
     - +1.3 FF, touched +34.0
     - 0
     - 0
     - 78 cells added at the top
     - the top bench's register run failed: a write answered just before a short core reset ended without pslverr
   * - release 1.3, bridge-reset ECO (``r20``)
     - cd7909f, 0309cfc
     - top
     - ECO stage, then whole sign-off of both levels from a clean checkout with ``--record``, then ``--release``
     - +11.3 top, touched endpoints +71.3 (SS, func)
     - +1.3 FF, touched +33.4
     - 0
     - 0
     - 95 cells added at the top, 3 of them flops
     - SIGNOFF PASS at both levels with ``--record`` and with ``--release``; the response holds for at least 19.6 ns before the APB side takes it

Records
-------

- ``r01_first_synthesis.rst``: cell counts of the first synthesis and the choice of ``LANES``.
- ``r02_build_rate.rst``: the build rate, from 586 to 662 permille in the lowest partition.
- ``r03_layout.rst``: the layout runs, from the first netlists to the 5:1 outline.
- ``r04_partition_signoff.rst``: the first whole sign-off of the partition, its failures and their fixes.
- ``r05_top_signoff.rst``: the first whole sign-off of the top.
- ``r06_partition_pass_top_ir.rst``: the partition's whole sign-off at 59f5f8a and the top's grid brought from 4.1%
  to 1.47% of IR drop.
- ``r07_both_levels_signoff.rst``: whole sign-off of both levels, the top's hold ECO, and the checks after it.
- ``r08_clean_signoff.rst``: ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels, and the bench
  and case changes after it.
- ``r09_dispatch_lost_beat.rst``: the search for the dispatcher's lost beats of an early unit run, a rebuilt unit
  bench that did not reproduce them, a proof that the read store, the dispatchers and the slices of every
  version since can't lose a beat while the intake keeps to its side, and the refill case, simulated and proved.
- ``r10_eco_by_rule.rst``: the ECO stage at both levels, timed on parasitics extracted as sign-off extracts them,
  and the flow's slack against sign-off's before and after.
- ``r11_top_bench_time.rst``: where the top bench's cycles go, and three attempts on its structure that don't reach
  the 40 s aim.
- ``r12_closure_signoff.rst``: the intake fix laid out, the ECO by rule on it, the whole runs with ``--record`` and the
  partition's DRC draws.
- ``r13_top_signoff_drc_draws.rst``: the top's whole run to SIGNOFF PASS, the DRC draws of both levels and their
  union, the checks for the top's mutant survivors, and the proofs for the lost beats.
- ``r14_bank_mutant_proof.rst``: the proof that the top's mutant 99 changes no output of its partition.
- ``r15_clean_signoff.rst``: ``make signoff`` from a clean checkout at f6d654e, SIGNOFF PASS at both levels.
- ``r16_release.rst``: sign-off's release run at 587992f, SIGNOFF PASS at both levels, and CI there.
- ``r17_hold_margins.rst``: how far the clock tree and route stages' wire estimates read hold from extracted timing,
  by class of endpoint, and the repair margins that follow.
- ``r18_release_1_1.rst``: release 1.1, release 1.0's hold buffers by class, their causes and fixes, the figures
  before and after, and the sign-off runs.
- ``r19_release_1_2.rst``: release 1.2, the early-drop ECO: release 1.1's failing cases, the cycle model made exact,
  the ECO stage, the top's step, the figures before and after, and the sign-off runs.
- ``r20_release_1_3.rst``: release 1.3, the bridge-reset ECO: release 1.2's bridge under resets, two mends that did
  not hold, the answer window, the ECO stage on the top and the sign-off runs.

Sign-off of both levels from a clean checkout at f6d654e
========================================================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit f6d654e with an empty build folder, the first such
run since the intake fixes and the ECO stage by rule. In about 15 minutes it rebuilt both levels to GDS and
hand-off views and ran the project's own checks (four-state reset run, equivalence, withdrawn cells, floorplan
with its fault cases, route check, scan shift and its fault, the gate-level port probe and its fault, flat timing
and the clock report). Then came the whole sign-off of the partition and of the top. Every step passed, and both
levels said SIGNOFF PASS. The run took 1 h 50 min (18:31 to 20:20), of which the top's DRC took 64 minutes.

::

    PASS  mutants      2 of 2 items passed, 1736 s
            note: survivor 93 (control): rtl/part/lre_search.sv:184: u_search.start stuck at 1 ...
            note: survivor 111 (control): rtl/part/lre_search.sv:342: bit 0 of a constant inverted ...
    SIGNOFF PASS lre_partition: 30 passed; not applicable: lock, frozen, antenna, levels
    figures: ... setup_slack_ns=0.024038 hold_slack_ns=0.008904 ...

    PASS  mutants      2 of 2 items passed, 1089 s
            note: survivor 99 (control): rtl/part/lre_node_bank.sv:485: ... stuck at 1 ...
    PASS  drc          3 of 3 items passed, 3865 s
            note: the deck ran on 467 of the die's 2332 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 81 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lre_top: 31 passed; not applicable: lock, frozen, antenna
    figures: ... power_mw=508.72 period_ns=0.87 setup_slack_ns=0.016891 hold_slack_ns=0.013677 ...

The routed DEFs are byte-identical to those of the whole runs at 7359261 (partition, sha256 44f87e30) and 3efe564
(top, sha256 1434d657), so every layout figure repeats, and the record check found them equal to
``runs/signoff.csv``. The lock check had nothing to compare in the clone, which sits outside the project's folder;
``signoff lock`` in the project's checkout passed on the same limits files.

==========================================  ==================  ==================
Figure (make signoff at f6d654e)            Partition           Top
==========================================  ==================  ==================
setup at SS, func                           +24.0 ps            +16.9 ps
hold, worst corner (FF)                     +8.9 ps             +13.7 ps
power on the workload (estimate)            114.7 mW            508.7 mW
static IR drop (estimate)                   0.97%               1.47%
DRC windows run, violations                 88 of 440, none     467 of 2332, none
line and branch coverage                    99.6%, 98.4%        99.6%, 98.8%
mutants caught, all and control             30 of 30, 18 of 20  30 of 30, 19 of 20
bench runs, seconds in all                  16.3                29.8
==========================================  ==================  ==================

The mutant check's survivors are partition mutants 93 and 111 and top mutant 99, the three that
``tests/proofs/search_mutants.py`` and ``tests/proofs/bank_mutant.py`` prove to change no output (``tb/README.rst``,
run record ``r14``).

The top bench's ten runs took 29.8 s, under the 40 s that sign-off advises, against 55 s in the whole run at
3efe564 and 57 s in CI at f90cd6b. The bench and the RTL are the same as in those runs. The figure fell because the
runs were faster on this machine, where the ten runs took 34.1 s in ``signoff run --only bench -j 4`` at commit
8a344c5 and 39.5 s in CI at commit 0b34c72, whose bench ran beside the coverage and mutant checks at ``-j 6``.
Since every run at the current commits stays under 40 s, ``bench_seconds_top`` is closed. The margin rests on the
machine and its load, and on a machine as loaded as in the earlier runs the figure can exceed 40 s again.

The DRC deck ran on its default draw in this run. The draws of ``r13`` cover about half of each die's windows, on
the same layouts.

Sign-off of both levels from a clean checkout
=============================================

``make signoff SIGNOFF_JOBS=8`` ran in a fresh clone of commit cb4cda9 with an empty build folder. It rebuilt both
levels to GDS and hand-off views, the top's ECO stage included, in about 11 minutes, then ran the project's own
checks (four-state reset run, equivalence, withdrawn cells, floorplan, route check, scan shift with its fault
cases, flat timing and the clock report), and then the whole sign-off of the partition and of the top. Every step
passed, and both levels said SIGNOFF PASS. The run took 3 h 25 min, of which the top's DRC took about two hours.

::

    SIGNOFF PASS lre_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.024038 hold_slack_ns=0.008904 power_mw=114.74 synth_cells=63427

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 467 of the die's 2332 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS lre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: setup_slack_ns=0.038604 hold_slack_ns=0.005847 power_mw=508.52 synth_cells=26324

The partition's layout is the one of the whole run at e60991d (the same routed DEF), and the top's is that layout
after the ECO of ``r07``. Setup at SS and hold at FF match the ``--only`` run of ``r07`` to the picosecond. The
record check compared the top's figures with its row in ``runs/signoff.csv``, which stays from the run at e60991d.

========================================  ==================  ==================
Figure (make signoff at cb4cda9)          Partition           Top
========================================  ==================  ==================
setup at SS, func                         +24.0 ps            +38.6 ps
hold, worst corner (FF)                   +8.9 ps             +5.8 ps
power on the workload (estimate)          114.7 mW            508.5 mW
static IR drop (estimate)                 0.97%               1.47%
DRC windows run                           88 of 440           467 of 2332
line and branch coverage                  99.6%, 98.4%        99.6%, 98.7%
mutants caught, all and control           30 of 30, 17 of 20  28 of 30, 19 of 20
bench runs, seconds in all                53                  58
========================================  ==================  ==================

After the run
-------------

Three changes to the benches and cases followed, none of them to the RTL or the layout:

- The partition bench makes its clock with a constant delay, as the top bench does (commit 74b04ce). Its runs
  took 28 s in sign-off's bench check at commit e3ce0d7, against 53 s for the old bench in this run, both on a
  machine busy with other simulations.
- The bubbles case's four k = 15 regions now branch at the source and at three nodes after it, each region with
  every base (commit 77a30b5). This catches the top's mutant 30, which read a successor's "eight or more" path code
  as no paths in one partition. The single source branch of the old case never reached partition 1 with that base.
- An unused counter left the top bench (commit e3ce0d7).

The function checks (``--only lock,design,bench,gatesim,coverage,mutants``) ran again at commit e3ce0d7 on both
levels and passed. The partition still catches 30 of 30 and 17 of 20 (survivors 90, 93 and 111), and the top now
catches 29 of 30 and 19 of 20 (survivors 3 and 99). Coverage is unchanged at 99.6% and 98.4% (partition) and
99.6% and 98.7% (top).

The top bench
-------------

The top bench's ten runs took 58 s in this run and 71 s in the function checks, beside other work, against the
40 s that sign-off advises. A profile of the workload run (205,532 core cycles, by ``perf`` and callgrind on a
build with sign-off's simulator options) puts about 97% of the time in the design's own evaluation. The bench and
the simulator's scheduler take about 3% together. Of the design's share, the 849 clock gates take about 40%: each
gated clock is a trigger that the simulator evaluates in every time slot, and each gate's latch model is evaluated
on every edge. 768 of them are per-entry gates in the crossbar queues and the node banks' write buffers. A scratch
copy of the RTL with register enables in their place, which was not committed, ran the ten runs in 38.8 CPU
seconds against 64.3 with identical output. Two changes to the bench itself gave no measurable gain and were
dropped. The aim therefore needs an RTL change after the freeze, with its area and power cost in a new layout, and
``signoff/pending`` keeps ``bench_seconds_top`` open with these figures.

What was not run
----------------

No whole sign-off ran at commit e3ce0d7, since the changes after cb4cda9 touch only benches and cases, and their
checks ran as above. DRC ran on sign-off's default draw of windows at both levels, not on the whole die.

Top sign-off at the closure layout, DRC draws and the lost-beat proofs
======================================================================

The whole run of the top at commit 7359261 (``r12``) ended in SIGNOFF FAIL on its faults check alone, whose two
floorplan entries copied a file that the check no longer reads. The entries were fixed in ea7808e. Nothing that
sign-off reads for the layout has changed since, so the top was run whole again on the same build, at commit
3efe564, with ``-j 8`` and ``--record``.

::

    PASS  bench        14 of 14 items passed, 376 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 7988 s
            note: the deck ran on 467 of the die's 2332 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 168 s
    SIGNOFF PASS lre_top: 31 passed; not applicable: frozen, antenna, record
    figures: ... power_mw=508.72 period_ns=0.87 setup_slack_ns=0.016891 hold_slack_ns=0.013677 ...

Every figure equals the run at 7359261, since the layout is byte-identical (routed DEF sha256 1434d657), and the
run wrote the same rows to ``runs/signoff.csv``. The levels check read the partition's SIGNOFF PASS of 7359261,
whose RTL and GDS are the current ones. Setup is +16.9 ps at SS (``s_axis_read_tdata[4]`` into its capture
register) and hold +13.7 ps at FF. The bench's ten runs took 55 s, against 77 s in the busier run at 7359261.
Mutants 3 and 99 still survived, because the checks that catch them came later (see below).

DRC draws
---------

Sign-off's deck runs on a fifth of the windows in each run. Beside the whole run, the top's deck ran on draws 2,
3, 4 and 5 (``--only drc --seed N``, each with its own ``--out``), and the partition's on draw 7. No draw found a
violation. Every marker lies in the 16 rules that stock blocks break too, 860,181 to 886,343 of them a draw at the
top.

Sign-off does not list the windows it drew. We placed each window by the median of its markers' coordinates and
counted the 10 um cells of the die that the medians fall in. A window's markers spread over up to 36 um, so a few
windows of one draw share a cell, and the counts below are a lower bound and an estimate.

=================================  =================  =================
Draws                              Top, of 2332       Partition, of 440
=================================  =================  =================
whole run                          456                86
and seed 2                         703                134
and seed 3                         902                168
and seed 4                         1087               184
and seed 5                         1225               205
and seed 6                         --                 219
and seed 7                         --                 231
=================================  =================  =================

Proofs for the lost beats
-------------------------

The pending row ``dispatch_lost_beat`` remains without a cause. Two proofs now bound where it could lie, and both
run in ``make proofs`` and CI with seeded faults that must fail (``r09`` has the details). The first proves, by
k-induction, that the read store, a dispatcher and the band's slices deliver every group of a complete region to
the partition's base port once and in order, for any timing of intake writes and ``base_ready``, at 09b9516,
0cc5833, 55d4347 and today. The second proves the intake's side that the first assumes (writes end when a slot turns complete, a complete slot's descriptor is valid and held until its release, and a partition's slots complete in turn) at 09b9516, 55d4347, a5e5948 and today. Neither found a counterexample at any commit, so there was nothing to bisect. One case is undecided: the intake can fill a slot again while its previous region's last beat still waits in the dispatcher's output register, and the bounded run of the dispatcher without that restriction did not finish.

The bench changes after the run
-------------------------------

The bench then gained checks for the top's two survivors. The registers run sends 40 regions without a
reference while all four partitions search, and each must be taken within 1,000 cycles, which a dispatcher that
waits for the partition's ready before loading its empty output register fails (mutant 3, commit 1184160). A check
bound into every node bank by ``tb/run_bench.sh`` fails a bank whose gated clock ticks through the partition's
idle phase (mutant 99, commit 2682f9a). CI at commit f90cd6b ran sign-off's bench, coverage and mutant checks on
them:

===================================  ==================  ==================
Figure                               Whole run, 3efe564  CI, f90cd6b
===================================  ==================  ==================
mutants caught, all                  29 of 30            30 of 30
mutants caught, control              19 of 20            19 of 20
line and branch coverage             99.6%, 98.7%        99.6%, 98.8%
bench runs, seconds in all           55                  57
===================================  ==================  ==================

Mutant 99 still survives sign-off's own check, because the bank clock check is bound only by the bench script,
which sign-off's bench build does not compile. The layout did not change, so the whole run stands as the top's
record.

What was not run
----------------

``make signoff`` was not run from a clean checkout after the intake fix, and the release run was not made, since
items stay open. The DRC unions rest on the estimate above. CI (``.ci/run`` with an empty HOME, clean clone of f90cd6b) passed.

Closure sign-off after the intake fix and the ECO by rule
=========================================================

Two changes reached the layouts after the sign-off of ``r08``. The intake's RTL changed for the two faults L1 and
L2 of the design review (commits a5e5948 and bb429d9): a partial beat inside a read is now appended at code level
and only a read is rounded up to eight codes, and the registered ``s_axis_read_tready`` stays low between regions
while no read-store slot is free. Both levels also end in an ECO stage that times the routed layout on parasitics
extracted as sign-off extracts them and mends every miss below its margins (``r10``). The top was synthesized and
laid out again in about seven minutes. The partition's RTL did not change, and its layout is the same as at
cb4cda9 (routed DEF sha256 44f87e30).

On the new layouts both ECO stages found nothing below their margins and changed nothing. The top's ECO read
setup +16.5 ps at SS and hold +13.8 ps at FF. The project's own checks (``make fourstate equiv check-cells
check-floorplan check-route scan-shift scan-shift-fault flat-timing clock-report gate-probe gate-probe-fault``)
passed at commit 7359261's layouts, with flat timing at +17.9 ps setup and +9.5 ps hold, and the gate-level port
probe run passing its three cases.

Then each level had a whole sign-off with ``--record``, the partition first, at commit 7359261 with ``-j 8``.

::

    SIGNOFF PASS lre_partition: 30 passed; not applicable: frozen, antenna, levels, record
    figures: setup_slack_ns=0.024038 hold_slack_ns=0.008904 ir_drop_pct=0.970 power_mw=114.74

    PASS  slack        36 of 36 items passed, 470 s
    PASS  ir           2 of 2 items passed, 1719 s
    PASS  mutants      2 of 2 items passed, 2026 s
    PASS  drc          3 of 3 items passed, 7784 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR faults       2 of 4 items passed, 22 s
            error partition_mirrored: the command fails without the fault: make: *** [Makefile:402: check-floorplan] Error 1
            error channel_too_wide: the command fails without the fault: make: *** [Makefile:402: check-floorplan] Error 1
    SIGNOFF FAIL lre_top (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, record
    figures: setup_slack_ns=0.016891 hold_slack_ns=0.013677 ir_drop_pct=1.474 power_mw=508.72

========================================  ==================  ==================  ==================
Figure                                    Partition           Top at cb4cda9      Top at 7359261
========================================  ==================  ==================  ==================
setup at SS, func                         +24.0 ps            +38.6 ps            +16.9 ps
hold, worst corner (FF)                   +8.9 ps             +5.8 ps             +13.7 ps
power on the workload (estimate)          114.7 mW            508.5 mW            508.7 mW
static IR drop (estimate)                 0.97%               1.47%               1.47%
cells synthesized                         63,427              26,324              27,587
cells placed                              76,081              40,373              40,433
all levels at sign-off                    --                  279,284             280,547
DRC windows run by the whole run          88 of 440           467 of 2332         467 of 2332
line and branch coverage                  99.6%, 98.4%        99.6%, 98.7%        99.6%, 98.7%
mutants caught, all and control           30 of 30, 18 of 20  28 of 30, 19 of 20  29 of 30, 19 of 20
bench runs, seconds in all                36                  58                  77 (busy machine)
========================================  ==================  ==================  ==================

The partition's figures equal those of ``r08`` to the last digit, as its layout is the same, and its record in
``runs/signoff.csv`` did not change. The top's setup slack fell from +38.6 to +16.9 ps and its hold rose from +5.8 to +13.7 ps, The worst setup path is now a read-intake input (``s_axis_read_tdata[4]`` into its capture register, with its 350 ps input delay), and the intake's pins lie about 10 um further west than in the previous layout. The ECO's own timing had read +16.5 and +13.8 ps on the same layout. The top's row in ``runs/signoff.csv`` now holds these figures in place of the run at e60991d, whose hold of -0.14 ps came from before the top's first ECO.

The top's verdict was SIGNOFF FAIL, and only for its faults check, which errored before planting any fault. Two of the project's own fault entries (a mirrored partition and a widened channel) copy the partition's route.def for the floorplan check, but that check now reads the partition's eco.def, which the copy lacked, so the check failed on the clean copy too. Every other check passed, 30 in all. The entries now name eco.def (commit ea7808e), and ``--only faults`` on the same layouts then passed 4 of 4. A whole run of the top at that commit has not been made, so the top's sign-off of record at this layout is open. The layouts that these runs judged are byte-identical to those that CI built from a clean checkout of commit a99a5de (routed DEF sha256 1434d657 at the top and 44f87e30 at the partition), but ``make signoff`` itself was not run from a clean checkout in this round.

DRC draws
---------

The partition's deck ran on five more draws of 88 windows (``--only drc --seed 2`` to ``--seed 6``, each with its
own ``--out``), beside the other work. None found a violation. Every marker lies in the 14 rules that stock
blocks break too (the same 14 rules in every draw). Sign-off doesn't list the windows, so their union was
estimated from the extent of each window's GDS, binned on the die's 22 by 20 grid: six draws in all (the whole run's and seeds 2 to 6) covered about 228 of the 440 windows, just over half. The markers were 115,119 to 125,025 a draw, in the same 13 or 14 rules. The top had
no draw beyond its whole run's 467 of 2332 windows, since a draw there takes about two hours of the machine.

What was not run
----------------

The top's DRC covers about a fifth of its windows. The gate-level port probe run covers three of the top bench's
ten cases. No layout with physical ECO moves has been through sign-off, since neither ECO made a move.

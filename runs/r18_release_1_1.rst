Release 1.1: hold buffers at their causes
=========================================

Release 1.0's placed logic was about 27% over the estimates at both levels, and hold buffers were the largest
share of it. Release 1.1 removes most of them where they are caused, with the RTL frozen and the function
unchanged. This record gives release 1.0's breakdown, the causes and fixes, and the figures before and after.

Release 1.0's hold buffers
--------------------------

``make hold-buffers`` (``flow/hold_buffers.py``) traces every buffer and inverter pair that synthesis did not make
to the pins that it reaches, and splits them by class of end pin. Its hold line counts the cells on the data rows
that hold repair or the ECO stage added. On release 1.0's routed DEFs (sha256 44f87e30 partition, 1434d657 top):

==================  ==========  ======  ==========  ===========  =====  =====
Level               Hold cells  Shift   Functional  SRAM pins    Ports  Mixed
==================  ==========  ======  ==========  ===========  =====  =====
partition           6,133       5,889   187         56           0      1
top                 8,618       1,914   4,904       1,411        302    87
==================  ==========  ======  ==========  ===========  =====  =====

Counting every added buffer that reaches data pins only, repair's and the ports' included, gives 9,730 and 12,432.
At the top, the functional class was led by the read port's capture registers (``u_intake.capture_beat``, 1,886),
the haplotype buffers' inputs through the merge (about 900) and the intake's decode (382).

Causes and fixes
----------------

**Scan order.** The chains were stitched by location after global placement, so consecutive flops often sat behind
different clock gates and leaf buffers, and a hop, which has no logic, missed hold at FF by the skew between them.
The chains are now stitched again once the tree is built: a depth-first walk of each clock's tree, latest branch
first at FF, cut into chains of equal length. At the clock-tree stage of the partition this took the hold buffers
from 2,194 to 139. The first version stitched ahead of setup repair, and its long hops between branches loaded
functional QN nets, which repair answered with 650 more buffers and 2,100 more LVT cells. The stitch now follows
setup repair, and each hop longer than 20 um (916 in a partition, 120 at the top) gets a BUFx2 beside its launching
flop. An intermediate layout without repair after the stitch failed sign-off's
electrical check on three scan inputs of the top (1.4 to 2.1 ns of slew at the end of hops across the strip), so
``repair_design`` now follows the stitch. The chains keep their lengths (8 of 3,050 to 3,051 flops in a partition,
8 of 931 to 933 and one of 61 at the top), and ``make scan-shift`` runs every chain in its new order.

**The top region's clock.** The region's registers and each clock gate hung on taps with a delay line of their own
from the root, so a path between two of them shared almost none of its clock path, and the derates on 500 ps or
more cost tens of ps of hold. One delay line from the root now matches a shared node to ``u_part0``, and the taps
below it keep at most four delay buffers of their own. The clock-tree stage's hold buffers at the top fell from
5,291 to 2,798 with this alone.

**The SRAMs' clock.** Each read-store and haplotype-buffer SRAM now has a tap on the branch of the registers that
write it, found by tracing its write pins back to their registers. The haplotype buffers' clock leads their
writers by two delay buffers (58 ps at SS, 45 ps at FF), which the plan's clocking section derives. Hold buffers
ending at SRAM pins fell from 1,411 to 125 at the top.

**Margins.** ``make hold-margins`` (run record "Hold repair margins against extracted timing") was run again on
the 1.1 layout. The partition needed 6 ps at the route stage and 5 at the clock-tree stage, so its 6 ps stays. The
top needed 17 ps at the clock-tree stage and 23 ps at the route stage, both set by SRAM pins, against the 15 ps of
release 1.0, so the top now repairs with those. Its inputs, at most 10.7 ps optimistic, keep no margin of their
own, and stay at 23 ps in all, as in release 1.0. On the released layout the measurement gives 11 and 14 ps at the
top, under its margins, and 6 and 7 ps in the partition, where the route stage's figure (register pins, 5.4 ps
optimistic near the margin, plus 1 ps) is 1 ps over the partition's margin. The ECO stage, which times sign-off's
extraction, found nothing below its own margin there, and the partition's hold at FF is +12.1 ps in its timing.
The margin was not raised, since the release run had started on this layout.

**Threshold voltage.** Without further change the LVT share rose to 4.5% in the partition and 4.1% at the top, for
two reasons. Release 1.0's hold repair had resized 735 of the partition's cells on padded paths, taking LVT cells
back to RVT, which fewer hold repairs no longer do. And setup repair on the global routes swapped cells to LVT to
keep slack in hand where it had started positive (841 cells in the partition from +1.8 ps). Setup repair after
the tree at the top, and on the global routes at both levels, now keeps to sizes and buffers. After hold repair
on the global routes, each LVT cell outside the clock goes back to RVT where the worst path through it keeps 30 ps
of setup (2,354 of 3,293 in the partition, 585 of 883 at the top).

**Pins.** The top's pins were placed by the pin placer, so they followed the top's netlist, which changes with the
partition's timing views. A first 1.1 layout had 524 of the 565 pins moved. The pins stage now places every pin
from a table of release 1.0's places (``flow/lre_top/pins.tsv``, written by ``flow/pin_table.py`` from release
1.0's routed DEF), and ``make check-floorplan`` compares the routed pins with it.

**Checks on the way.** Two more faults of intermediate layouts were found before the release run and mended at
their cause. Flat timing (``make flat-timing``) refused 13 drivers in each partition and 7 at the top that the
stitch had left with no load (inverters that had fed a scan input, clock leaves that had clocked a lockup latch
alone), and the stitch now removes them. Sign-off's electrical check found ``s_axis_read_tuser[2]`` without a port buffer, which
the incremental placement's repair had taken off, and the top's placement now gives any input that still meets
logic a buffer of its own.

Before and after
----------------

Hold buffers come from ``make hold-buffers``, cells and LVT from ``make block-figures``, the rest from sign-off.
Release 1.0's sign-off figures are those of ``runs/signoff.csv`` at release 1.0 (``r16``), release 1.1's those of
the runs below.

==========================================  ===================  ===================  ===================  ===================
Figure                                      Partition 1.0        Partition 1.1        Top 1.0              Top 1.1
==========================================  ===================  ===================  ===================  ===================
Hold buffers                                6,133                783                  8,618                2,621
 on shift hops                              5,889                19                   1,914                34
 functional                                 187                  529                  4,904                2,462
 at SRAM pins                               56                   235                  1,411                125
 at ports, mixed                            1                    0                    389                  0
All added buffers reaching data pins only   9,730                5,332                12,432               6,470
Placed logic cells (estimate)               76,081 (60,000)      71,674 (60,000)      40,433 (32,000)      33,706 (32,000)
Over the estimate                           +26.8%               +19.5%               +26.4%               +5.3%
Scan cells (latches, hop buffers)           8                    924                  9                    129
LVT share                                   3.6%                 1.6%                 2.4%                 0.9%
Cell area, sign-off (um2)                   15,114.2             14,783.4             6,010.98             5,462.44
Power, sign-off (mW, estimate)              114.742              114.743              508.722              508.477
Setup, sign-off (ps, worst, SS)             +24.0                +22.4                +16.9                +11.3
Hold, sign-off (ps, worst, FF)              +8.9                 +12.1                +13.7                +1.3
Hold at SS, ECO's timing (ps)               +30.6                +30.5                +37.3                +42.4
Setup at FF, ECO's timing (ps)              +251.4               +236.5               +229.2               +239.9
Wire length, sign-off (um)                  673,567              765,926              430,368              422,471
Chains (flops each)                         8 of 3,050-3,051     8 of 3,050-3,051     8 of 931-933, 61     8 of 931-933, 61
==========================================  ===================  ===================  ===================  ===================

The partition's wire grew by 13.7%. The hops of the clock-order chains between branches are part of that, and
the rest was not measured.

Release runs
------------

``make signoff SIGNOFF_FLAGS="--release --record" SIGNOFF_JOBS=8`` ran from a clean checkout of bbd19ce beside the
lock. It built both levels to the DEFs of the working build (sha256 b5fe23e3 partition, b8eb5b15 top) and passed
the project's checks: equivalence with its seeded fault, cells, floorplan and pins, the routed-level check, the
scan shift through every chain with its seeded faults, the gate-level port probes with theirs, flat timing and
the clock report. Sign-off then refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

On the same build, ``signoff run ... --only bench,size,timing,layout --record`` wrote the partition's figures,
which commit 9226b15 holds, with a note on ``SIGNOFF_FLAGS`` in the Makefile. The partition's whole run with
``--release`` at 9226b15, on that build, then passed in about 32 minutes at ``-j 8``, its record check included::

    PASS  drc          3 of 3 items passed, 1341 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1378 s
    PASS  mutants      2 of 2 items passed, 1479 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lre_partition: 31 passed; not applicable: frozen, antenna, levels

Its IR drop is 0.95% on VDD and 0.97% on VSS, and it catches 30 of 30 mutants and 18 of 20 in control, with
survivors 93 and 111 as in release 1.0.

The top's whole run with ``--record`` at 9226b15, on the same build and after the partition's, then gave SIGNOFF
PASS in about 51 minutes at ``-j 8``, and commit 8e3913a holds its figures::

    PASS  mutants      2 of 2 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 3354 s
            note: the deck ran on 467 of the die's 2332 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lre_top: 31 passed; not applicable: frozen, antenna, record

Its IR drop is 1.16% on VDD and 1.47% on VSS, it catches 30 of 30 mutants and 19 of 20 in control (mutant 99 is
proved equivalent by the project, as in release 1.0), and sign-off counts 279,720 cells in all levels against
280,547 in release 1.0. The top's whole run with ``--release`` at 8e3913a, on the same build, then gave SIGNOFF PASS
in about 60 minutes at ``-j 8``::

    PASS  drc          3 of 3 items passed, 3367 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lre_top: 32 passed; not applicable: frozen, antenna

The clean checkout's ``make handoff`` manifest (``build/handoff.sha256``) names commit bbd19ce and lists the 28
hand-off files, among them ``lre_partition/lre_partition.gds`` (sha256 a9613ae5) and ``lre_top/lre_top.gds``
(a3a4eae1).

CI passed on clean clones of bbd19ce and of 9226b15 with an empty home folder (``.ci/run``, 44 minutes each, beside
the sign-off runs). The top bench's ten runs took 61 and 58 s there, over the 40 s that sign-off advises, on a
machine that ran a sign-off beside them.

What was not done or not checked
--------------------------------

The read port's capture registers still take the most hold buffers at the top (1,710). Their input hold is set by
the port budgets, which count from the register nearest the mean clock arrival, and by the derates on the clock
paths that the two do not share. A tap of their own that leads the region would cut part of it at equal cost in
input setup. It was not tried.

In the partition, the register files' write data take 193 of the 783 hold buffers, against 35 in release 1.0. This
was not traced further. The route stage's hold repair found three ends of the partition below its margin and still
added 659 buffers, most as the padding that the repair gives ends that meet hold narrowly, for coupling. That
padding was left on, since nothing here has measured what sign-off reads without it.

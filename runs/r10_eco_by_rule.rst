ECO stage by rule at both levels
================================

Both levels now end in an ECO stage after route (``flow/LEVEL/eco.tcl``, with the rounds common to both in
``flow/eco.tcl``). Until now the top's ECO swapped the Vt of one flop named by hand, because sign-off read the
slice hops up to 15 ps shorter in hold than the flow did, and the partition had no ECO at all. This record
compares the flow's slack with sign-off's before and after the change, and says what the new stage did on the
layouts of commit cb4cda9.

Cause
-----

The flow's last timing used the layout tool's own extraction, or none. On the top of cb4cda9 that extraction
read 16% more capacitance than sign-off's on the median net (5% to 48% between the 5th and 95th percentiles).
Timed in the flow with each extraction, the 20 worst endpoints of each class compare with sign-off's slack as
follows. A positive difference means that the flow reads more slack than sign-off, which is the unsafe side.

=============  ===========  ==============  ==================  ==================
Check          Class        Sign-off worst  Before (ps)         After (ps)
=============  ===========  ==============  ==================  ==================
Top
setup SS       slice hops   +115.4          -7.4 to +23.2       -10.4 to +0.2
setup SS       SRAM pins    +48.3           -4.3 to +17.6       -9.8 to 0.0
setup SS       ports        +60.6           -79.1 to +3.8       -93.1 to +0.1
setup SS       internal     +38.6           +4.7 to +12.8       -5.6 to +0.1
hold SS        slice hops   +21.1           +0.2 to +33.1       0.0 to +0.2
hold SS        SRAM pins    +98.7           -12.4 to +25.9      -13.6 to +0.3
hold SS        ports        +57.1           +8.0 to +11.8       0.0 to +0.1
hold SS        internal     +45.1           +0.1 to +0.8        0.0
hold FF        slice hops   +5.8            +0.1 to +22.2       0.0 to +0.1
hold FF        SRAM pins    +14.5           +14.1 to +17.4      0.0 to +0.1
hold FF        ports        +9.4            +7.2 to +7.9        0.0
hold FF        internal     +14.0           0.0 to +0.5         0.0
Partition
setup SS       SRAM pins    +60.0           -16.8 to -2.7       -8.7 to -0.4
setup SS       ports        +62.6           -3.7 to -2.5        +0.8 to +1.1
setup SS       internal     +24.0           -16.5 to -4.4       -12.8 to 0.0
hold SS        SRAM pins    +84.0           +2.3 to +5.2        0.0 to +0.7
hold SS        ports        +57.1           +1.5 to +7.3        +0.4 to +1.4
hold SS        internal     +30.6           -1.4 to +3.1        -0.1 to +0.1
hold FF        SRAM pins    +15.8           +0.8 to +2.5        -0.1 to 0.0
hold FF        ports        +23.5           +0.9 to +4.2        +0.9 to +1.1
hold FF        internal     +8.9            -0.7 to +2.0        -0.1 to 0.0
=============  ===========  ==============  ==================  ==================

The classes are taken by endpoint and startpoint: a port at either end, then an SRAM pin at either end, then a
slice register of a base or result stream at either end (top only), and the rest. Shift hold at FF gives the same
rows as func, except for the partition's ports (-1.8 to +4.2 before, +0.9 to +1.1 after). Both columns were
timed in the ECO's own sessions on the same layout, in func at each corner. Sign-off's figures come from
``signoff run signoff/LEVEL.toml --only slack,electrical -j 4`` on the layouts that the ECO stages of commit
ca2774b saved, which are those of cb4cda9 (the top's DEF is the one of the old ECO, byte for byte after the
header). Both runs passed::

    PASS  slack        36 of 36 items passed, 1004 s
    PASS  electrical   13 of 13 items passed, 1000 s
    figures: period_ns=0.87 setup_slack_ns=0.024038 hold_slack_ns=0.008904     (partition)
    PASS  slack        36 of 36 items passed, 525 s
    PASS  electrical   13 of 13 items passed, 524 s
    figures: period_ns=0.87 setup_slack_ns=0.038604 hold_slack_ns=0.005847     (top)

The run times were long because another sign-off ran beside them.

Fix
---

Each ECO round writes a DEF and extracts it in OpenROAD with the kit's rules and the via resistances that
sign-off sets (``flow/extract.tcl``). On the top this gave the same SPEF as sign-off's, line for line after the
header, in about 60 s (30 s on a quiet machine), and 80 s at the partition. The round then times func and shift
at SS and FF, each pair as a timer mode of its own with one scene. The constraints choose the register that the
port delays count from over every scene of a session, and sign-off has one scene a session, so while a mode's
constraints are read the timer lists its own scene alone. With two scenes listed the top's output ports took
another reference and read 93 ps less setup slack than they do now.

What is still left is the gap between the two timers on the same parasitics, which the After column shows. The
flow reads at most 0.3 ps more slack than sign-off at the top and 1.4 ps at the partition (hold at its ports),
so the ECO margins are 1 ps and 2 ps on top of the SDC's uncertainties, in each ``setup.tcl``. The top's output
ports read up to 93 ps less setup slack here than in sign-off with the same reference register and the same
wires. That side is safe, but it would cost moves if an output path came within the margin.

A miss is mended by a Vt swap on the same footprint along its path first, then by the next size of the same
function (flops, latches and clock gates keep theirs), and a hold miss that neither mends gets a BUFx2 in front
of its endpoint if setup there has 30 ps to spare. A move is kept only if its own miss improves and no pin of the
cell falls below the other side's margin. Swaps keep the wires. Sizes and buffers are legalized with every other
cell locked, and their nets lose their wires and are routed again incrementally. The rounds stop when nothing is
missed, when a round mends nothing, or after three rounds. ``build/LEVEL/eco_changes.tsv`` lists each change and
each miss left, and the log has a summary.

What the ECO did
----------------

At the partition the first round found no miss below the margins (setup +23.8 ps at SS, hold +8.9 ps at FF) and
changed nothing, so ``eco.def`` equals ``route.def`` apart from its header, and the abstract and the three timing
views came out the same as before, byte for byte. At the top the first round found one hold miss at FF::

    eco: round 1, func_fast: setup 235.8 ps, hold -0.1 ps
    eco: 1 hold u_base_slice_p3\[2\].main_data\[30\]$_DFFE_PP_ SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_R
         u_base_slice_p3[3].skid_data[30]$_DFFE_PP_/D -0.1 7.9
    eco: round 2, func_fast: setup 235.8 ps, hold 5.9 ps

That is the swap that was named by hand before, found here by rule, and the saved DEF is the same as the old
ECO's. With the stage as committed at the end of this work, ``make eco-partition views eco-top`` ran the two ECO
stages alone in 348 s on a busy machine (3 minutes at the partition, 2.5 at the top with its two rounds), with
the same results.

To see the physical moves, one scratch run of the top (not committed) raised the margins to 30 ps for setup and
12 ps for hold. Its first round found 90 misses over the four scenes and made one Vt swap (the flop above), two
sizes (BUFx3 to BUFx2 on hold paths) and 28 hold buffers. The legalizer moved only those 30 cells, 59 nets were
routed again, and the router ended with no violation. The second round added one more buffer. Worst hold at FF
went from -0.1 to +12.0 ps. The 30 setup misses left were the output ports that this timer reads 93 ps short,
and every move on them would have cost hold below the raised margin.

Not checked
-----------

- No setup miss was mended in any run, so upsizing and the faster Vt have only been tried and taken back.
- The router's DRT-1231 case, where the nets that it names need their wires removed too, did not occur, and the
  stage does not handle it yet.
- The ECO's layouts after physical moves have not been through sign-off, and the scratch run was not kept.
- The margins rest on this one layout of each level and should be measured again after the top's next layout.

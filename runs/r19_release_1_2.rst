Release 1.2: early drop in a full bank and a saturating build-cycle count
========================================================================

Release 1.2 is a functional ECO on release 1.1's routed partition. Once a bank has set its own table-full flag,
a later key of that bank that meets a full bucket is dropped at once, and the build-cycle count saturates at
2^20 - 1 instead of wrapping. Release 1.1's RTL, scripts and databases stay as they are. The change travels as
``eco/early_drop.patch``, which make applies to a copy of the tree in ``build/eco/early_drop/tree``, and a
scripted stage (``flow/lre_partition/early_drop.tcl``) makes it on release 1.1's routed partition. The top keeps
release 1.1's netlist and layout.

Release 1.1's failing cases
---------------------------

Two new partition cases, written by the patched case generator, show the reason for the change on release 1.1's
RTL. ``make early-drop-release-1-1`` (``eco/release_1_1_cases.sh``) builds release 1.1's partition RTL with the
patched bench and runs both cases without input gaps, so that word 2 is compared with the cycle model. It fails
unless release 1.1 stops at word 2 of each case's first region, and at long_chain's with the model's count modulo
2^20. The cycle model without the change counts exactly what release 1.1's RTL reports in every region:

=================  ==================================================  ==============  ============  ============
Region             Content                                             Release 1.1     Model         Release 1.2
=================  ==================================================  ==============  ============  ============
early_drop 1       noisy whole slot, every bank over 1,400 keys        305,201         305,201       12,672
early_drop 2       bank 1 filled with 512 keys, bank 0 overflowing     31,944          31,944        11,124
early_drop 3       table_full's region 1                               9,202           9,202         6,443
early_drop 4       bank_limit's table-full region                      5,246           5,246         5,247
early_drop 5       bank_limit's region 1, which fits                   4,856           4,856         4,856
long_chain 1       E1's region, the all-A key 211 buckets from home    79,825          1,128,401     1,048,575
=================  ==================================================  ==============  ============  ============

The bench's lines on release 1.1::

    early_drop: BENCH FAIL: result tag 1 reports 305201 build cycles, the cycle model 12672
    long_chain: BENCH FAIL: result tag 1 reports 79825 build cycles, the cycle model 1048575

In long_chain each of the read's 5,300 all-A lookups takes 212 passes, and 1,128,401 modulo 2^20 is 79,825, so
release 1.1's word 2 is the wrapped count. Region 4 is one cycle longer in release 1.2 only because the regions
before it leave the crossbar's arbiters in another state. The runs took 2.1 to 2.9 s (early_drop) and 6.0 to
6.5 s (long_chain), and the model's count of long_chain about 20 s.

The cycle model
---------------

The model's drop now reads a flag of its own, set one cycle after the dropping key's count stage as the RTL's is
(E2), and its word 2 saturates. Measured against the patched RTL in gap-free runs of every region of every case,
the model first differed in six regions: table_full's region 1 by 2,759 cycles (the early drop itself), and five
regions by -12 to +3 cycles. Those came from the crossbar's round-robin arbiters, which only a reset clears, so
each region starts from the previous region's grants, while the model started every region from lane 0. With the
arbiters carried from region to region the model matches the patched RTL in 150 of 150 regions, and release 1.1's
RTL in 150 of 150 without the change. The patched bench therefore compares word 2 exactly in every gap-free run
(``+gaps=0``), and the build-cycle files of table_full, bank_limit, bubbles, masked and workload follow the model.
No ``expected.hex`` of a release 1.1 case changed. A flag read at compare, a flag one cycle late and an OR of all
banks' flags each change word 2 of early_drop's first three regions, so the case tells them apart, while
bank_limit alone does not, because its 513th key is its last.

The ECO stage
-------------

``make early-drop-partition`` opens release 1.1's routed partition (``build/lre_partition/eco.odb``) and finds the
registers by the names that synthesis keeps. In each bank, ``count_drop`` and ``count_probe`` take their D from a
NOR2 of a net that is the compare probe count's "not the last probe" (an OR of the count flops' QN outputs) and the
compare result. One AND2 per bank now gates that net with ``table_full``'s QN, on the probe-count side and off the
SRAM-to-register path. For the count, an OR tree of the 20 QN outputs gives "some bit is 0", a NOR2 with bit 0's
next value gives the saturation, and an OR2 per bit puts it into each next value. From the stage's log::

    early drop: bank 0, notlast _057381_ AND table_full QN _024363_ now drives _096183_/A, remap9146/A
    early drop: 30 cells added, 78 nets touched
    early drop: cells added 30 (30 logic, 0 fill), removed 67 (fill)
    early drop: func_slow setup, touched endpoints 38.8 -> 40.3 ps, whole partition 22.1 -> 22.1 ps
    early drop: func_fast hold, touched endpoints 43.7 -> 61.2 ps, whole partition 12.1 -> 12.1 ps
    early drop: cells resized 6 (Vt swaps in place)
    early drop: done in 92 s

Each new cell took the place of fill beside its pins, with every start cell locked. The first routed result read
-12.7 ps of setup at ``elapsed[19]``, where the OR2 adds about 41 ps at SS. Two Vt swaps met the flow's margin,
but flat timing at the top then read ``elapsed[18]`` at only +0.6 ps, so the stage mends its touched endpoints up
to release 1.1's worst setup slack (22.1 ps), which took six swaps to LVT (two new cells and four start cells). The
router rerouted 78 nets with no violation or antenna, and also changed the wiring of one clock leaf beside the
patch (``clknet_leaf_2__025863_``), whose cells and sinks stay as they were.

The partition's abstract written from the ECO's database equals release 1.1's byte for byte, and so does the top's.
The ECO's netlist is equivalent to the patched RTL, and its seeded fault is not. Release 1.1's hand-off files and
stamps were unchanged after every ECO target (``make early-drop-release-intact``).

The top
-------

``make early-drop-top`` copies release 1.1's routed top database and DEF, merges the GDS with the new partition's
and times the top again with the partition's new views and, flat, with its new netlist and parasitics, beside
the same sessions on release 1.1's partition files. Setup and hold are the same in every session as on release
1.1's (flat: setup +16.8 ps at SS, hold +12.3 ps at FF), so the top needed no repair. The partitions'
``base_ready`` output path lost about 5.5 ps (``u_part0``, 109.9 to 104.3 ps), which was not traced. The top's
three timing views change with the partition's, so release 1.2's top views are committed in
``views/early_drop/lre_top``, and ``views/lre_top`` keeps release 1.1's.

Sign-off refuses a frozen table whose start equals the final layout (``frozen.start is the final layout
itself``), and the top's DEF is release 1.1's byte for byte. The top's ECO configuration therefore compares
ports, netlist, clock tree and logic with release 1.1's routed netlist, and ``make early-drop-top-kept`` holds
placement, pins, outline and the wiring of every layer by comparing the DEFs byte for byte, failing on a copy with
one via moved.

Before and after
----------------

Release 1.1's figures are those of its release runs (``r18``), release 1.2's those of the ECO configurations'
whole runs with ``--record`` below. Sign-off times every mode at SS and FF.

==========================================  ==============  ==============  ==============  ==============
Figure                                      Partition 1.1   Partition 1.2   Top 1.1         Top 1.2
==========================================  ==============  ==============  ==============  ==============
Word 2, table_full region 1                 9,202           6,443
Word 2, bank_limit region 2                 5,235           5,235
Word 2, early_drop region 1                 305,201         12,672
Word 2, long_chain                          79,825          1,048,575
Setup at SS, func and shift (ps)            +22.4, +1,353   +22.4, +1,353   +11.3           +11.3
Setup at FF, func (ps)                      +238.7          +238.6          +240.1          +240.1
Hold at SS (ps)                             +30.5           +30.5           +42.3           +42.3
Hold at FF (ps)                             +12.1           +12.1           +1.3            +1.3
Placed logic cells                          71,674          71,704          33,706          33,706
Cell area (um2)                             14,783.4        14,786.3        5,462.44        5,462.44
Power (mW, estimate)                        114.743         114.744         508.477         508.481
Wire length (um)                            765,926         766,135         422,471         422,471
==========================================  ==============  ==============  ==============  ==============

Word 2 of bank_limit's region 2 is the same, because the early drop acts there on the region's last key alone,
and its build-cycle file changed from 5,247 only with the model's arbiters. The top's power rises with the
partitions' by 0.004 mW. Sign-off's count of synthesized cells in all levels went from 279,720 to 280,400, because
it counts the partition's patched RTL synthesis (63,599 cells against 63,427), which is only the reference for
equivalence; the layout has 30 cells more.

Sign-off runs
-------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran from a clean checkout of 66d4808 beside the lock, in
2 h 6 min. It built release 1.1 to the hand-off files of its manifest, applied the ECO and ran the project's
checks: the ECO's views with the abstract compared, the top's step with flat timing, equivalence with its seeded
fault, withdrawn cells and SLVT, floorplan, the routed-level check, scan shift through every chain of both levels
with the ECO partition's netlist, the four-state runs, ``make early-drop-bench``, ``make
early-drop-release-1-1``, the hand-off manifest and release 1.1's files against theirs. The partition's ECO
configuration then gave::

    PASS  frozen       5 of 5 items passed, 518 s
    PASS  slack        36 of 36 items passed, 617 s
    PASS  equiv        6 of 6 items passed, 626 s
    PASS  rtl          6 of 6 items passed, 1019 s
    PASS  drc          3 of 3 items passed, 1828 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  mutants      2 of 2 items passed, 2019 s
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_removed = 0, with no bound
            note: nets_rerouted = 79, with no bound
    SIGNOFF PASS lre_partition_early_drop: 31 passed; not applicable: antenna, levels, record

with 30 cells added, 0 removed, 4 resized and 0 moved, 30 of 30 mutants and 18 of 20 in control caught
(survivors 93 and 111, which the project's proofs show change no output), and 99.6% of lines and 98.2% of
branches covered. The top's ECO configuration then gave::

    PASS  frozen       4 of 4 items passed, 71 s
    PASS  mutants      2 of 2 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 4122 s
            note: the deck ran on 467 of the die's 2332 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lre_top_early_drop: 32 passed; not applicable: antenna, record

with 30 of 30 mutants and 19 of 20 in control (survivor 99, proved by the project as before). Commit 0d789ca holds
both records.

Sign-off's release run of the partition's ECO configuration at 0d789ca, on the same build, then gave SIGNOFF PASS
in about 36 minutes at ``-j 8``, with CI running beside it::

    PASS  drc          3 of 3 items passed, 1878 s
    PASS  mutants      2 of 2 items passed, 2035 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lre_partition_early_drop: 32 passed; not applicable: antenna, levels

The top's release run at 0d789ca followed on the same build and gave SIGNOFF PASS in about 71 minutes::

    PASS  frozen       4 of 4 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 4098 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lre_top_early_drop: 33 passed; not applicable: antenna

The clean checkout's ``make early-drop-handoff`` manifest names commit 66d4808 and lists 28 files, among them
``lre_partition/lre_partition.gds`` (sha256 f1368bfa), the partition's DEF (1ea54e79) and ``lre_top/lre_top.gds``
(767f4e91). They equal the working build's byte for byte.

CI passed on a clean clone of 48a8fb1, whose files differ from 0d789ca's only in documents, in 19 min 31 s beside
the partition's release run, and on a clean clone of 5b768fa in 19 min 45 s, while the partition's whole run
went on beside it (load up to 29 on 15 cores), against 44 min at release 1.1. ``make ci`` now runs its steps eight
at a time, each waiting only for what it reads; the long poles are the top's function run (about 11 min) and the
ECO's chain of stage, views and early run.

What was not done or not checked
--------------------------------

The saturation's branch (``lre_part_ctrl.sv``, ``if (elapsed != '1)``) is reached only by ``long_chain``, which
takes about a million cycles and runs in ``make early-drop-bench``, outside sign-off's bench, so sign-off's
coverage lists it as not covered. The ECO's sign-off bench runs ``early_drop`` in place of the partition's second
reset run, since sign-off allows twelve runs, and that run passes only in ``make early-drop-bench``. The
gate-level run of the port probes (``make gate-probe``) and the clock report were not run on release 1.2's
netlists. The router changed the wiring of one clock leaf beside the patch, and the partitions' ``base_ready``
output path lost about 5.5 ps at the top; neither was traced. The top bench stays within 4 cycles of the cycle
model on word 2 and is not exact (six of 128 results differ by -3 to +1), because one model stream does not follow
four partitions' arbiters. The resets case was compared gap-free with seeds 9 and 11 only, and the model leaves
resets out.

Arno-LRE integration notes
==========================

Arno-LRE is one local reassembly engine of the accelerator, and the chip places eight of them beside the
read-likelihood arrays. Each engine is the hardened block ``lre_top``, a 5:1 strip that holds its own top region
at the west end and four hardened partitions ``lre_partition`` in a row east of it. This page gives what the chip
team needs to place, connect, clock, reset, scan and power the block. Ports, formats and registers are specified
in the interface specification, and the design itself in the design plan.

The figures that our scripts derive come from the layouts of commit 623570f, through ``make block-figures``, ``make
strip-timing``, ``make approved-cost``, ``make flat-timing`` and ``make clock-report``, and each command refreshes
them. At that commit the top had been laid out again after two intake changes, and both levels end in an ECO stage.
The RTL, constraints and flow have not changed since, so these are the layouts of release 1.0 (commit 587992f).
The partition's layout is the one of commit cb4cda9 byte for byte, so its figures are unchanged. Sign-off's own
figures (IR drop, power, DRC windows, LVS, its timing and its port references) come from the whole sign-off of both
levels at commit 7359261, whose layouts are those of 623570f, and each of them says "from the whole sign-off at
7359261". The partition's equal those of the earlier run at cb4cda9. The macros have typical-only Liberty views,
and the top times the partitions through their timing views and abstract, so every timing, power and IR figure
below is an estimate.

Release 1.1
-----------

Release 1.1 keeps the outline, the pins, the floorplan, the ports and the RTL of release 1.0, so nothing that the
chip connects has moved. ``make check-floorplan`` compares all 565 pins of the top with release 1.0's places. What
changes is inside: fewer hold buffers, the order of the scan chains, the top's clock structure below its
``core_clk`` pin and the Vt split. The hand-off views, the committed views in ``views/lre_top`` and the scan
description are those of release 1.1, and the chip should take them again. The figures below are release 1.0's,
and ``make block-figures``, ``make clock-report``, ``make flat-timing`` and ``make strip-timing`` give them anew
from a build of release 1.1. Run record "Release 1.1" gives its cells, hold buffers, chains and sign-off figures.

Outline and placement
---------------------

================================ ===============================================================
Item                             Value
================================ ===============================================================
Die                              1059.696 x 211.950 um (5.000:1), 224,602.6 um2
Core                             1.08 um inside the die on every side
Orientation                      R0, with the north edge facing the active-region finder and the
                                 south edge facing the read-likelihood array
Partitions                       ``u_part0`` to ``u_part3``, west to east, each 210.384 x 191.700 um
Top region                       west end, read store in two columns around a logic spine
Routing layers                   M1 to M7 for signals, M8 and M9 for the power grid
Abstract                         ``build/lre_top/lre_top.lef``, CLASS BLOCK, obstructions on M1 to
                                 M7 over the whole outline
================================ ===============================================================

The block occupies every routing layer from M1 to M9, so the chip can't route across it. Its abstract blocks M1
to M7 over the whole die, and M8 and M9 carry the block's own mesh (see Power).

The spacing between blocks inside the strip comes from ``make block-figures``:

================================================ ==========
Gap                                              Width (um)
================================================ ==========
west die edge to the west read-store column      18.36
read-store column to the result buffers          19.80
result buffers to the east read-store column     19.78
east read-store column to ``u_part0``            11.99
between neighbouring partitions                  12.00
``u_part3`` to the east die edge                 12.29
north band (partitions to the north die edge)    10.27
south band (partitions to the south die edge)    9.98
================================================ ==========

The channels between partitions carry only routing. The bands carry the base streams east (north band), the
results west (south band), the clock trunk and the band slices, so they hold standard cells along their length.

Pin map
-------

Every signal pin sits on the die boundary. Coordinates are along the edge, from the die's lower left corner, and
pins of one bus are spaced on the 0.096 um track grid, interleaved with other buses where their ranges overlap.
The list is the ``pins`` section of ``make block-figures`` on the ECO stage's DEF at 623570f.

===== ====================== ===== ==== ==================== ==================================
Edge  Bus                    Layer Pins Span (um)            Note
===== ====================== ===== ==== ==================== ==================================
north ``s_axis_read_tdata``  M5    256  x 60.204 to 106.572  read intake, above the top's spine
north ``s_axis_read_tkeep``  M5    32   x 82.572 to 94.572
north ``s_axis_read_tid``    M5    8    x 90.156 to 93.132
north ``s_axis_read_tuser``  M5    3    x 92.172 to 94.764
north ``s_axis_read_tlast``  M5    1    x 92.652
north ``s_axis_read_tvalid`` M5    1    x 93.804
north ``s_axis_read_tready`` M5    1    x 94.092
south ``m_axis_hap_tdata``   M5    128  x 68.844 to 108.780  results, below the merge
south ``m_axis_hap_tkeep``   M5    16   x 94.092 to 111.564
south ``m_axis_hap_tlast``   M5    1    x 109.356
south ``m_axis_hap_tready``  M5    1    x 109.644
south ``m_axis_hap_tvalid``  M5    1    x 110.028
south ``m_axis_hap_tid``     M5    8    x 112.908 to 115.308
west  ``apb_*`` (11 names)   M4    87   y 0.876 to 106.572   APB, ``apb_clk`` and ``apb_rst_n``
west  ``scan_in``            M4    9    y 0.780 to 16.716
west  ``core_rst_n``         M4    1    y 9.324
west  ``scan_en``            M4    1    y 107.724
west  ``scan_out``           M4    9    y 177.996 to 193.068
west  ``core_clk``           M4    1    y 206.268            at the height of the north band
===== ====================== ===== ==== ==================== ==================================

No pin lies on the east edge. ``core_clk`` enters at the north band's height because the clock trunk runs east
along that band to the partitions.

Neighbours
----------

The north neighbour drives the read intake and the south neighbour takes the results. The block assumes of each
of them what its constraints assume:

- every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF,
- an input arrives at most its budget after the clock edge, counted from the mean ``core_clk`` arrival at the
  block's registers, and an output is taken at most its budget before the next edge,
- the neighbour's flops and the wires to our pins stay within those budgets, 350 ps of the 870 ps cycle for the
  intake and 390 ps for the results, which leaves the block 520 ps and 480 ps.

``s_axis_read_tready`` comes straight from a register, so the north neighbour may use it without a
combinational path back into its own valid. The intake and the result port keep their AXI4-Stream rules, so
a neighbour must hold valid and data stable while ready is low.

Clocks
------

The insertion delays below come from ``make clock-report`` at 623570f on the hand-off netlists and the router's
extraction (flat, every partition by its routed netlist). Each register counts at the mean of its early and late
arrival. The reference of every port budget is the mean arrival that sign-off finds, given in the last column
from the whole sign-off at 7359261.

========== ======= ======================= ========================= ============================
Clock      Corner  Registers of the top    Registers in the          Sign-off's mean arrival
                   region (ps)             partitions (ps)           (port reference, ps), from
                                                                     the whole sign-off at 7359261
========== ======= ======================= ========================= ============================
core_clk   SS      553.5 to 790.6          552.4 to 778.4            657.1
core_clk   FF      316.3 to 440.2          314.5 to 454.4            382.2
apb_clk    SS      147.5 to 150.1          none                      148.2
apb_clk    FF      81.5 to 84.4            none                      82.9
========== ======= ======================= ========================= ============================

The ``apb_clk`` registers see their clock about 46 ps later at SS than on the top's previous layout (101.8 to
103.6 ps), and sign-off's ``apb_clk`` reference moved with them from 103.8 ps in the run at cb4cda9.

Over the whole block ``core_clk`` spreads by 238.2 ps at SS and 139.9 ps at FF. The spread is deliberate. Each
partition is clocked 46.5 to 77.3 ps later than its west neighbour at SS (228.2, 305.5, 379.1 and 425.6 ps at the
clock pins of ``u_part0`` to ``u_part3``), and that difference falls on the band slices between them, which have
the slack for it (see the strip below). Inside one partition the spread is at most 33.0 ps at SS and 25.0 ps at
FF. The chip should balance its own tree to the ``core_clk`` pin and count our budgets from the sign-off arrival
above, which sits near the top region's registers.

Port budgets
------------

============================= ====== ====================== =============================================
Ports                         Clock  Input, output (ps)     Note
============================= ====== ====================== =============================================
``s_axis_read_*``             core   350, 350
``m_axis_hap_*``              core   390, 390
``apb_*``                     apb    4000, 4000
``scan_in``, ``scan_out``     core   4000, 4000 in shift    chain 8 on ``apb_clk``, untimed in func
``scan_en``                   core   4000 in                static in func
``core_rst_n``, ``apb_rst_n`` none   870 max delay          asynchronous, no hold check
============================= ====== ====================== =============================================

Minimum delays are zero on every port, so a neighbour may launch on the same edge without a hold fix of its own
beyond its own clock skew to ours. The crossings between ``apb_clk`` and ``core_clk`` sit inside the block and
are bounded there by an 870 ps max delay.

Resets
------

Both reset pins are asynchronous, active low, and pass a two-flop synchronizer in their own domain
(``u_core_reset_sync`` and ``u_apb_reset_sync``). A pulse must span at least three edges of its clock. The core
reset then reaches each partition and its band slices through one register in the band (``u_reset_pipe_p0`` to
``p3``), so the partitions leave reset one edge after the top's ports.

=============== ==================================================================================
Reset           Effect
=============== ==================================================================================
``core_rst_n``  every register to its reset value, every region in flight dropped, the read store
                emptied, a partly sent result cut without ``tlast``, an APB access that meets it
                ended with ``apb_pslverr``
``apb_rst_n``   the APB slave back to idle, no register changed
=============== ==================================================================================

With t0 the first ``core_clk`` edge that samples ``core_rst_n`` low and t1 the first that samples it high, no
transfer completes on either stream at edges t0 + 3 to t1 + 2, and the intake is ready at edge t1 + 3. The
timing of the APB reset follows the same rule on ``apb_clk``. The interface specification gives the whole
behaviour (its Resets section) and the register map (its Registers section), which we don't repeat here.

Scan
----

The block is fully scanned. In ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 100 MHz. In
functional use ``scan_en`` must be 0, and the clock gates' test pins take it, so every gated clock runs
while shifting.

===== ============= ======================================================= ===================
Chain Clock         Path                                                    Length (flops)
===== ============= ======================================================= ===================
0     core_clk      ``scan_in[0]``, chain 0 of ``u_part0`` to ``u_part3``,  13,132
                    932 flops of the top (in clock order from release
                    1.1, east to west before), latch, ``scan_out[0]``
1-7   core_clk      the same for chain c, with 931 to 933 flops of the top  13,135 to 13,137
8     apb_clk       the 61 ``apb_clk`` flops, latch, ``scan_out[8]``        61
===== ============= ======================================================= ===================

Each partition chain ends in a lockup latch, and so does each chain of the top, which gives five lockup latches on
chains 0 to 7 and one on chain 8. A latch passes data on the falling edge, so the next segment, clocked later,
takes it half a cycle on. The longest chain needs 13,137 shift cycles, 131.4 us at 100 MHz. Sign-off's timing in
``shift`` reads +598.1 ps of setup at SS and +13.7 ps of hold at FF for the top (from the whole sign-off at
7359261). The flat timing at 623570f reads +495.0 ps of setup at SS and +9.5 ps of hold at FF in ``shift`` over the
whole block, and +16.0 ps of hold with the partitions as timing views.

``make block-figures`` compares the chain order that the layout wrote with the flops of the routed DEF. Every flop
of both levels is on a chain: 24,407 of 24,407 in the partition and 7,519 of 7,519 at the top. No flop is left
off. The top has 61 more ``core_clk`` flops than at cb4cda9, which lengthens each of chains 0 to 7 by about 8
flops.

Power
-----

The block brings its own grid up to M9. The partitions have M1 and M2 followpins, M5 straps and M6 straps, and the
M6 straps are their supply pins. The top adds the same lower grid in its own rows, and then three layers over the
whole die:

===== =========== ========== =========== ================================================================
Layer Direction   Width (um) Pitch (um)  Role
===== =========== ========== =========== ================================================================
M7    vertical    0.544      9.266       straps over the partitions, one VDD and VSS pair on each
                                         partition's centre line, taking the partitions' M6 pins
M8    horizontal  1.6        10.8        mesh
M9    vertical    1.6        18.532      mesh and the block's supply pins, 57 VDD and 57 VSS straps over
                                         the whole height
===== =========== ========== =========== ================================================================

The chip's grid must feed every M9 strap along its length, because the drop analysis takes its sources there.
The 3% static IR budget is split as 1.0% inside a partition and 2.0% from the M9 straps to the partition pins
and the top's cells. The drops of the two levels add on each rail:

===== ============== ============ ======== =========
Rail  Partition      Top          Sum      Budget
===== ============== ============ ======== =========
VDD   0.95%          1.16%        2.11%    3%
VSS   0.97%          1.47%        2.44%    3%
===== ============== ============ ======== =========

These drops are from the whole sign-off at 7359261, and the partition's equal those of the run at cb4cda9 to the
hundredth. The chip's own grid down to the M9 straps therefore has 0.56% left on VSS and 0.89% on VDD. The worst
top drops lie at the partitions' pins (VDD at ``u_part0``, VSS at ``u_part3``). The analysis draws the
requirements' SRAM powers (256x256 4.0 mW, 256x128 2.4 mW, 256x64 1.4 mW, 128x64 register file 1.2 mW) and the
cells' power from the workload below.

In the whole sign-off at 7359261, sign-off estimates 508.7 mW for the block at 0.7 V, of which 497.1 mW is in the
macros (the partitions' 114.7 mW each included), from the activity of the top bench's workload run (179.4 us of
core time, 662 k-mer insertions per thousand lane cycles). Leakage is 0.78 mW in the top's own cells and 2.08 mW in
each partition. The SRAM figures are the requirements' fixed powers, so the total is an estimate.

Cells
-----

The approved-cell list is derived at build time by ``flow/approved_cells.py`` from the installed ASAP7 libraries,
in the R, L and SL flavours, and ``make cells`` writes it to ``build/cells/``. It withdraws every drive that is
not a whole number, the AOI and OAI forms beyond AOI21, AOI22, OAI21 and OAI22, the full adder, half adder and
majority cells, and the x1 scan flops. No kit file is edited. Every netlist and DEF of both levels holds no
withdrawn cell and no SLVT cell (``make check-cells`` at 623570f). The partition is 3.6% LVT and the top 2.4%
LVT, the rest RVT.

To count withdrawn cells in the chip's own netlists, derive the list from the chip's kit and run the counter on
them, naming every macro or hardened block that may appear:

::

    python3 flow/approved_cells.py --platform $FLOW_HOME/platforms/asap7 --out cells
    python3 flow/count_withdrawn.py --approved cells/approved.txt --withdrawn cells/withdrawn.txt \
        --macro lre_top --macro fakeram7_256x256 CHIP.v CHIP.def

It reads flat or hierarchical gate netlists and placed DEF files, prints one line a file with its SLVT share,
and exits 1 on any withdrawn instance, on an SLVT share over 35%, on a cell in neither list, and on a file that
it can't read.

Memories
--------

The block holds 70 SRAMs: 16 in each partition and 6 at the top. The kit ships them as LEF and a typical-only
Liberty view, and no GDS, so the block's GDS holds them as empty cells that the chip must replace with the real
macros. The partition's constraints derate the macros' cell delays by 10% early and late, twice the cells'
on-chip variation, because a single typical view has to stand in for SS and FF. Every timing figure that passes
a macro is an estimate on that basis.

DRC and LVS
-----------

In the whole sign-off at 7359261, sign-off's DRC ran on its default draw of windows, 88 of the partition's 440 and
467 of the top's 2,332, and found nothing beyond a stock block's markers (115,119 in 14 rules at the partition and
860,181 in 16 rules at the top), and LVS passed at both levels. Further draws with ``--seed`` 2 to 7 at the
partition and 2 to 5 at the top found nothing either, and bring the union to about 231 of the partition's windows
and 1,225 of the top's, about half of each die (estimates from the markers' positions, run record
"Top sign-off at the closure layout, DRC draws and the lost-beat proofs"). The rest of each die has not been
checked.

Open items
----------

``signoff/pending`` lists one item of the project's own. A dispatcher lost two beats in an early
unit run of the top at commit 09b9516, whose bench, case and seed were not kept. A rebuilt unit bench of the
intake, the read store and the dispatchers lost none in about 300 million beats, proofs by k-induction show that
these units and the band's slices deliver every group once and in order at every version since, also when a slot
is refilled while its previous region's last beat waits, and a unit bench of the real units reached that refill
1.9 million times without a loss. The cause is still unknown.

The top bench's ten runs took 29.8 s in ``make signoff`` at f6d654e and 39.5 s in CI at 0b34c72, against the
40 s that sign-off advises, and 55 to 77 s in earlier runs on a busier machine.

Neither changes the layout, and the lost beats were not seen at the block's ports in any run. The top has been laid
out again after the intake changes, and every figure above comes from that layout.

The known weak point of the strip is hold on the band slices, which cross from one clock tap to the next. In the
whole sign-off at 7359261, sign-off's hold report at FF reads the tightest hop into ``u_base_slice_p3[*]`` at
+24.9 ps (``u_base_slice_p3[1]`` into ``u_base_slice_p3[2]``) and the tightest into ``u_merge`` from outside it at
+27.7 ps (``u_hap_slice_p0[0]`` into ``u_merge``), 17.8 and 10.0 ps less than the router's extraction gives for
the same hops. The report keeps only the worst path of each endpoint, so a slice path into a merge endpoint whose
worst path starts inside the merge is not shown. The router's extraction reads the worst hop of the strip at
+25.0 ps (``u_part1`` into ``u_hap_slice_p1[1]``). Sign-off's worst hold over the whole top is +13.7 ps at FF, and
the top's ECO stage, which extracts as sign-off does, reads +13.8 ps. The README's table of strip hops gives every
partition.

Release notes
=============

Release 1.3
-----------

Release 1.3 is release 1.2 with the bridge-reset ECO, a functional change to the APB bridge made as a scripted
stage on the routed top. The partition is release 1.2's. ``make signoff`` from a clean checkout of commit cd7909f built release
1.1, applied both ECOs and gave SIGNOFF PASS on the partition's early-drop configuration and the top's
bridge-reset configuration with ``--record``, whose figures commit 0309cfc holds. Sign-off's release runs at
0309cfc then gave SIGNOFF PASS at both levels, and CI passed on e1e3e34, which differs from it only in documents
(run record ``r20``).

Changes
~~~~~~~

- A core reset never changes the bridge's response while the APB side may be taking it. The response is
  written as the acknowledge rises, and a core reset keeps the acknowledge high until the request falls. It
  withdraws an answer, with ``apb_pslverr`` and a read of zero, only in the answer's first seven ``core_clk``
  cycles, and the APB side can take a response two ``apb_clk`` periods after the acknowledge rises at the
  earliest.
- With t0 the first ``core_clk`` edge that samples ``core_rst_n`` low, an answer given at edge t0 - 5 or earlier
  stands, one given at edges t0 - 4 to t0 + 2 is withdrawn, and an access that the core has not answered by
  t0 + 2 completes with an error once the reset has ended (interface specification, Resets).
- The change is ``eco/bridge_reset.patch`` (RTL and the interface specification, plan and integration notes),
  which make applies after the early-drop patch to a copy of the tree in ``build/eco/bridge_reset/tree``.
- ``flow/lre_top/bridge_reset.tcl`` makes the change on release 1.1's routed top with the early-drop partition's
  views: 92 gates and three scan flops for the answer's age, placed in fill beside their pins with every start
  cell locked, with 172 nets routed again and no cell resized. The flops join chain 2 after the response error
  flop, and the stage writes the chain order again.
- A unit bench of the bridge, ``tests/units/bridge_reset.py``, sweeps resets of either side over every cycle of an
  access, with a checker that judges every capture of the response. It passes on the mended bridge and fails on
  release 1.2's and on a seeded fault.
- Release 1.3's top views are committed in ``views/bridge_reset``, and ``make bridge-reset-handoff`` writes the
  manifest ``build/eco/bridge_reset/handoff.sha256``. Release 1.2's own top step runs in neither ``make signoff``
  nor CI, and runs at commit 1489800.

Figures
~~~~~~~

==========================================  ==============  ==============
Figure                                      Top 1.2         Top 1.3
==========================================  ==============  ==============
Cells added by the ECO (start cells moved)  0 (0)           95 (0)
Placed logic cells                          33,706          33,801
Cell area (um2)                             5,462.44        5,473.19
Power (mW, estimate)                        508.481         508.487
Setup at SS, func (ps)                      +11.3           +11.3
Setup at FF, func (ps)                      +240.1          +240.7
Hold at SS (ps)                             +42.3           +42.3
Hold at FF (ps)                             +1.3            +1.3
Wire length (um)                            422,471         425,610
IR drop VDD, VSS (estimate)                 1.16%, 1.47%    1.16%, 1.47%
==========================================  ==============  ==============

The partition's figures are release 1.2's.

Known weaknesses of release 1.3:

- The answer window rests on the specification's clocks: with an ``apb_clk`` period under about 3.5 ns the APB
  side could take a response before the window ends.
- The unit bench runs the bridge's RTL, and the ECO's netlist is held to it by equivalence; no gate-level run of
  the bridge under resets was made.
- The top bench reaches only withdrawn answers in its reset runs, so that an older answer stands is checked by the
  unit bench alone.
- The weaknesses of release 1.2 below stand, but for those of its top step, which release 1.3 replaces.

Release 1.2
-----------

Release 1.2 is release 1.1 with the early-drop ECO, a functional change to the partition made as a scripted
stage on release 1.1's routed partition. The top keeps release 1.1's netlist and layout. ``make signoff`` from a
clean checkout of commit 66d4808 built release 1.1, applied the ECO and gave SIGNOFF PASS on the ECO's
configurations at both levels with ``--record``, whose figures commit 0d789ca holds. Sign-off's release runs at
0d789ca then gave SIGNOFF PASS at both levels, and CI passed on 48a8fb1, which differs from it only in documents
(run record ``r19``). Release 1.1 stays
buildable from its own files and configurations (``make signoff-1.1``).

Changes
~~~~~~~

- Once a bank has set its table-full flag, a later key of that bank that meets a full bucket is dropped at once
  instead of probing the rest of the bank. The flag is the bank's own and is cleared with the tables, and table
  full still means more than 512 distinct keys in one bank.
- The 20-bit build-cycle count saturates at 2^20 - 1 instead of wrapping, and a saturated word 2 means at least
  that many cycles. A region of at most 8,192 codes builds in at most 6,280,704 cycles after the change (interface
  specification, counts).
- Statuses, words 0 and 1 and haplotypes are unchanged for every region. Word 2 changes for table-full regions
  and for builds past 2^20 - 1 cycles.
- The change is ``eco/early_drop.patch`` (RTL, cycle model, case generator and cases, partition bench and
  interface specification), which make applies to a copy of the tree in ``build/eco/early_drop/tree``. The
  project's own RTL, cases and bench stay release 1.1's.
- ``flow/lre_partition/early_drop.tcl`` makes the change on release 1.1's routed partition: one AND2 per bank on
  the probe-count side of the drop, and 26 gates for the saturation, placed in fill beside their pins with every
  start cell locked, with the touched nets routed again and six Vt swaps on the count's path.
- The cycle model's drop reads a flag timed as the RTL's, and the model keeps the crossbar's arbiters from region
  to region as the RTL does. It now matches the RTL exactly in every region of every case run without input gaps,
  and the patched bench compares word 2 exactly in such runs (``+gaps=0``).
- New cases ``early_drop`` (in the ECO's sign-off bench, without input gaps) and ``long_chain`` (``make
  early-drop-bench``, about a million cycles). The ECO's sign-off bench runs ``early_drop`` in place of the second
  reset run, which ``make early-drop-bench`` keeps, since sign-off allows twelve runs.
- Release 1.2's top views, whose timing models follow the new partition, are committed in ``views/early_drop``.
  ``make early-drop-handoff`` writes the hand-off manifest ``build/eco/early_drop/handoff.sha256``.
- ``make ci`` runs its steps eight at a time and adds the ECO. It took 19 min 31 s on commit 48a8fb1 and 19 min
  45 s on 5b768fa, each with a whole sign-off run beside it, against 44 min at release 1.1.

Figures
~~~~~~~

==========================================  ==============  ==============  ==============  ==============
Figure                                      Partition 1.1   Partition 1.2   Top 1.1         Top 1.2
==========================================  ==============  ==============  ==============  ==============
Cells added by the ECO (start cells moved)  --              30 (0)          --              0 (0)
Placed logic cells                          71,674          71,704          33,706          33,706
Cell area (um2)                             14,783.4        14,786.3        5,462.44        5,462.44
Power (mW, estimate)                        114.743         114.744         508.477         508.481
Setup at SS, func (ps)                      +22.4           +22.4           +11.3           +11.3
Setup at FF, func (ps)                      +238.7          +238.6          +240.1          +240.1
Hold at SS (ps)                             +30.5           +30.5           +42.3           +42.3
Hold at FF (ps)                             +12.1           +12.1           +1.3            +1.3
Wire length (um)                            765,926         766,135         422,471         422,471
IR drop VDD, VSS (estimate)                 0.95%, 0.97%    0.95%, 0.97%    1.16%, 1.47%    1.16%, 1.47%
==========================================  ==============  ==============  ==============  ==============

Release 1.1's figures are those of its release runs (``r18``), release 1.2's those of the ECO configurations'
whole runs with ``--record`` (``r19``). Word 2 of the table-full regions: table_full region 1 went from 9,202 to 6,443 cycles,
bank_limit region 2 stays 5,235 (the early drop acts on its last key alone), and early_drop's noisy whole slot
from 305,201 to 12,672.

Open items
~~~~~~~~~~

- ``power_partition`` and ``dispatch_lost_beat`` stay open as in release 1.1. The partition's power estimate is
  114.744 mW with the ECO's 30 cells, against 114.743 mW in release 1.1 and release 1.0's 114.742 mW.

Known weaknesses of release 1.2:

- The saturation's branch is reached only by ``long_chain``, which runs in ``make early-drop-bench`` and not in
  sign-off's bench, so sign-off's coverage counts it as not covered.
- The ECO's sign-off bench leaves out the partition's second reset run (seed 11) to stay within twelve runs. The
  run passes in ``make early-drop-bench``, outside sign-off's gate simulation, coverage and mutants.
- Sign-off's frozen check at the top compares only ports, netlist, clock tree and logic, against release 1.1's
  routed netlist, because it refuses a start that equals the final layout. Placement, pins, outline and wiring are
  held by ``make early-drop-top-kept``, a byte comparison of the DEFs.
- The router changed the wiring of one clock leaf beside the patch (``clknet_leaf_2__025863_``), and the
  partitions' ``base_ready`` output path lost about 5.5 ps at the top. Neither was traced.
- The top bench is not exact on word 2: six of its 128 results differ from the cycle model by -3 to +1 cycles,
  because its regions spread over four partitions whose arbiters one model stream does not follow. It keeps its
  tolerance of 4 cycles in gap-free runs.
- Release 1.1's weaknesses stand: the top's hold at FF is +1.3 ps, the read port's capture registers and the
  register files' write data keep many hold buffers, and the partition's route-stage hold margin reads 1 ps under
  the measurement.

Release 1.1
-----------

Release 1.1 is the layout of commit bbd19ce, with the partition's sign-off figures recorded at commit 9226b15.
``make signoff`` from a clean checkout of bbd19ce built both levels and passed the project's checks. On that build
the partition gave SIGNOFF PASS in its whole run with the release bars at 9226b15, and the top SIGNOFF PASS in its whole run with
``--record``, whose figures commit 8e3913a holds. The top's run with the release bars at 8e3913a then gave
SIGNOFF PASS, its record check included. CI
passed on clean clones of bbd19ce and 9226b15 (run record ``r18``). The RTL, the outline, the pins and the
floorplan are those of release 1.0. The layout removes most of release 1.0's hold buffers where they were
caused.

Changes
~~~~~~~

- The scan chains are stitched again in clock order once the tree is built and setup is repaired, before hold
  repair, with a buffer on each hop longer than 20 um. The chain lengths are unchanged, and the scan description
  in the views follows the new order.
- The top region's registers and clock gates share one clock node behind one matching delay line, and each SRAM
  is clocked from the branch of the registers that write it. The haplotype buffers' clock leads their writers by
  about 58 ps at SS (plan, clocking section).
- The top repairs hold with 17 ps in hand at the clock-tree stage and 23 ps at the route stage, from the measured
  optimism of each stage's wire estimate (``make hold-margins``, run record ``r17``). The partition keeps 6 ps.
- Setup repair keeps to sizes and buffers on the global routes and after the top's tree, and LVT cells go back to
  RVT after repair wherever their paths keep 30 ps of setup.
- The top's pins are placed from a table of release 1.0's places, which ``make check-floorplan`` also checks.
- ``make hold-buffers`` gives each level's hold buffers by class of end pin, and ``make hold-margins`` measures the
  stages' hold estimates against extracted timing. Both have failing cases in ``make ci``.

Figures
~~~~~~~

====================================  ==============  ==============  ==============  ==============
Figure                                Partition 1.0   Partition 1.1   Top 1.0         Top 1.1
====================================  ==============  ==============  ==============  ==============
Hold buffers (``make hold-buffers``)  6,133           783             8,618           2,621
Placed logic cells                    76,081          71,674          40,433          33,706
LVT share                             3.6%            1.6%            2.4%            0.9%
Cell area (um2)                       15,114.2        14,783.4        6,010.98        5,462.44
Power (mW, estimate)                  114.742         114.743         508.722         508.477
Setup at SS (ps)                      +24.0           +22.4           +16.9           +11.3
Hold, worst at FF (ps)                +8.9            +12.1           +13.7           +1.3
Wire length (um)                      673,567         765,926         430,368         422,471
====================================  ==============  ==============  ==============  ==============

The targets of the release were at most 1,500 hold buffers in a partition and 4,300 at the top, and less cell
area and power than release 1.0 at both levels. The hold buffers and the cell area meet them. The partition's
power misses by 0.001 mW, and the top's is 0.245 mW lower. Power is sign-off's estimate, most of which
is the SRAMs'.

Open items
~~~~~~~~~~

These stand in ``signoff/pending`` as items of the project's own, which sign-off's release run does not judge.

- ``power_partition``: 114.743 mW against release 1.0's 114.742 mW. The SRAMs' estimate, about 101 mW, is most of
  it, and where the logic's share went was not traced. One attempt so far.
- ``dispatch_lost_beat`` stays open as in release 1.0 (below).

Known weaknesses of release 1.1:

- The top's worst hold is +1.3 ps at FF, against +13.7 in release 1.0, on a layout whose repair used margins
  of 17 and 23 ps. The ECO stage's margin of 1 ps found nothing below it.
- On the released layout the margin measurement gives the partition's route stage 7 ps, 1 ps over its margin of
  6 ps. The ECO stage covers it, and the margin was not raised since the release run had started.
- The read port's capture registers keep 1,710 of the top's hold buffers, and the register files' write data 193
  of the partition's (35 in release 1.0). Neither was traced further.
- The top bench's ten runs took 58 to 61 s in CI while a sign-off ran beside it, over the 40 s that sign-off
  advises. The bench is unchanged since release 1.0.

Release 1.0
-----------

Release 1.0 is commit 587992f. Sign-off's release run gave SIGNOFF PASS at both levels there (run record
``r16``), CI passed on a clean clone of it, and ``make signoff`` from a clean checkout passed at both levels at
commit f6d654e, whose design, constraints and flow the release keeps (``r15``). The hand-off package is built by
``make handoff`` and listed in the README. This page lists what changed since the first full pass, the clean
``make signoff`` of both levels at commit cb4cda9 (run record ``r08``), the item that stays open and the known
weaknesses.

Changes since the first full pass
---------------------------------

Design
~~~~~~

- The intake appends the bases of a partial beat inside a read and rounds only each read up to eight codes
  (design review finding L1, commit a5e5948). Before, the lanes past a partial beat's kept run were written as
  code 0000, which the partition reads as a live A.
- The registered ``s_axis_read_tready`` stays low between regions while no read-store slot is free (finding L2,
  commit bb429d9). The interface specification now says that a start of region inside an open region is taken
  without a slot (commit e773db5).
- The outline is unchanged: top 1059.696 x 211.950 um, partition 210.384 x 191.700 um. The top was laid out again,
  and most of its intake and APB pins moved (see the integration notes, Pin map). The partition's layout is the
  one of cb4cda9 byte for byte.

Flow
~~~~

- Both levels end in an ECO stage on the routed database (``flow/eco.tcl``). It extracts the layout with the
  rules and via resistances that sign-off uses, times each mode at SS and FF, and mends setup, hold, slew and
  capacitance misses below its margins by a Vt swap, a resize or a hold buffer, in that order. On the current
  layouts it found nothing and changed nothing (run record ``r10``). The GDS, views and checks read its database.
- ``make handoff`` writes GDS, LEF, both netlists, DEF, Liberty and SPEF at three corners, the SDC of each mode and
  a scan description for each level, with a sha256 manifest and the commit. The top's views are committed in
  ``views/lre_top`` and held equal to the build by sign-off's rebuilt check at both levels.
- ``make approved-cost``, ``make block-figures`` and ``make strip-timing`` give the integration figures.

Verification
~~~~~~~~~~~~

- Reference case: partial beats inside the reference and inside reads, and a region of exactly one slot.
  Registers run: every read-store slot taken, with ``tready`` checked from the first beat.
- The top bench checks the beats at each partition's base port and the dispatchers' queue and descriptor rules
  (``tb/run_bench.sh``, also at gate level with ``make gate-probe``). The partition bench checks that every beat
  reaches the port once and in order.
- Each region's build-cycle word is compared with the cycle model. Proofs stand in for partition mutants 93 and
  111 (``tests/proofs/search_mutants.py``).
- Sign-off ``[[fault]]`` entries plant a withdrawn cell of each family, a mirrored partition, a wide channel and a
  patch that drops the whole-word edge-count forwarding, and each turns a passing check into a failing one.
- The bench's registers run sends 40 regions without a reference while every partition searches, and each must be
  taken within 1,000 cycles (commit 1184160). A bank clock check, bound by ``tb/run_bench.sh``, fails a bank whose
  gated clock ticks while its partition is idle (commit 2682f9a). An assertion keeps the intake's count of starts
  waiting for a slot within the beats it holds (commit 380b715).
- ``make proofs`` proves by k-induction that the intake, read store, dispatchers and band slices deliver every
  group of a region once and in order, also when a slot is refilled while its previous region's last beat waits,
  each claim beside a seeded fault that must fail (run record ``r09``). ``tests/units/refill.py`` drives that refill
  on the real intake, read store and dispatchers in ``make ci`` (commit ef421a7).
- ``make proofs`` also proves that the top's mutant 99, which sign-off's check counts as a survivor, changes no
  output of its partition (run record ``r14``).

Sign-off at this point
----------------------

Both levels give SIGNOFF PASS at their current layouts: the partition in its whole run at commit 7359261 and the
top in its whole run at commit 3efe564 (run records ``r12`` and ``r13``), both in ``make signoff`` from a clean
checkout of commit f6d654e (``r15``), and both in the release run at commit 587992f (``r16``). The deck's DRC draws cover about half of each die's windows in their union,
with no violation.

Open items
----------

This stands in ``signoff/pending`` as an item of the project's own, which sign-off's release run does not judge.

- ``dispatch_lost_beat``: an early unit run lost two beats, and its bench is gone. A rebuilt bench lost none in
  300 million beats, and the proofs find no loss at any commit since, also when a slot is filled again while its
  previous region's last beat waits, which a unit bench of the real units reached 1.9 million times without a
  loss. The cause is still not named (``r09``).

Known weaknesses
----------------

- The top bench's ten runs took 29.8 s in ``make signoff`` at f6d654e and 39.5 s in CI at 0b34c72, under the 40 s
  that sign-off advises, but 55 to 57 s in earlier runs of the same bench on a busier machine. The margin rests on
  the machine and its load, not on a change of the bench (``r11``, ``r15``).
- Sign-off's own mutant check still counts partition mutants 93 and 111 and top mutant 99 as survivors. Proofs of
  the project's stand in for them (``tb/README.rst``).
- ``make signoff`` from a clean clone of 587992f itself passed the project's checks and the partition's sign-off,
  but the top's sign-off had not finished when the release was recorded. A later ``make signoff`` from a clean
  checkout of b85641e, which differs from 587992f only in documents, gave SIGNOFF PASS at both levels in 1 h 47 min
  on the same DEFs (``r16``).

Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked
concrete cases through it (R1 to R12). A second set of cases came later from a reading of the plan and the
requirements (S1 to S5), and a third from a reading of the interface specification against the RTL of the top's data
path (L1 to L3). A fourth set (P1 to P4) came from tracing release 1.0's hold buffers to the pins that they
end at, and a fifth (E1 to E4) from a review of the plan of release 1.2, the early-drop ECO, against the released
node bank, partition controller, interface specification and cycle model. Every case below was checked against
the plan and holds for it, and the plan and the specification now carry each fix. The fifth set belongs to
release 1.2, whose changes are made in a patched copy of the tree, so its fixes and tests are not in release 1.1's
own files. The last column names the test or run that covers the case. The benches' runs
are listed in ``tb/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The kit's SRAM models OR a write into the stored word, and the register file's model has wrong ports. A cleared bucket keeps the previous region's keys.
     - high
     - Own models of all four macros from their LEF pins: a write replaces the word, and a read during a write returns the old word.
     - ``tests/macros/run.sh`` writes zeros over ones in every wrapper. It passes on our models and fails on the kit's.
   * - R2
     - With whole reads per lane and one base a cycle, six of eight k-mers of a beat miss the 11-cycle bound.
     - high
     - One shared k-mer window hands each beat's k-mers to the lanes in stream order, with one beat of look-ahead, so a beat's last count write comes by cycle 11.
     - Latency assertion in ``lre_partition`` on every k-mer without conflict, stall or probe, in every bench run; it fails every run when tightened to cycle 9.
   * - R3
     - The reference read is not marked after the intake, so no source or sink is found, and truncation is lost.
     - high
     - Descriptor with the reference's position and the truncated flag. The reference is sent first, and a missing or cut reference gives the no-reference status.
     - Case ``reference``: reference third, none, shorter than k, a region over a slot, a cut reference.
   * - R4
     - Two new keys in one empty bucket, granted a cycle apart: the second insert writes the empty slot back and erases the first.
     - high
     - Whole-bucket image forwarding for the compare and the insert.
     - Case ``bucket_pair``.
   * - R5
     - k-best paths as single deviations from the best path miss the path with two variants.
     - high
     - Recursive deviations after each path's last deviation.
     - Case ``bubbles``: two and three bubbles give 4 and 8 haplotypes in the model's order.
   * - R6
     - A masked k-mer still costs a lane cycle.
     - high
     - A masked base breaks the shared window, which reloads at full beat rate.
     - Case ``masked`` and the workload's rate figure.
   * - R7
     - The pattern ``xp`` plus digits keeps the x1p5, x2p67, x5p33, x6p67 and x9p33 cells, which repair and the clock tree can insert.
     - high
     - Withdraw every name matching ``x[0-9]*p[0-9]+``, counted per Vt.
     - Withdrawn-cell count on every netlist, seen to fail on a netlist that holds NAND2x1p5.
   * - R8
     - k is read at dispatch, so a region waiting in a slot is built at a newly programmed k.
     - medium
     - Settings latched at the region's first beat and echoed in the result.
     - Case ``reprogram``.
   * - R9
     - A registered ready with a synchronous reset accepts a beat in the first cycle of reset.
     - medium
     - Port registers are cleared from the synchronizer output, a cycle ahead of the logic.
     - Reset runs of both benches.
   * - R10
     - A reset of one domain changes the other's configuration.
     - medium
     - Registers in ``core_clk`` behind a handshake bridge, with each reset's effect specified.
     - Top bench reset runs with register read-back.
   * - R11
     - Two-entry lane-bank queues reach only about 0.64 insertions per lane and cycle at a bank load of 0.845.
     - medium
     - Queues of at least four entries, an insert write buffer, and a cycle model.
     - ``model/cycle_model.py`` and ``kmer_rate_permille`` of both benches.
   * - R12
     - A partition grid with M5 only over the macros leaves rows between the bank columns without a path to the M6 pins.
     - medium
     - M1 and M2 followpins, M5 over the whole core, M6 pins, vias M2 to M5 and M5 to M6.
     - Grid and IR checks of the partition's sign-off run.
   * - S1
     - A cycle that the source cannot reach (a read starting with 20 A's at k = 15 and prune 3) is never flagged.
     - high
     - After the source's walk, walks from every unvisited node look for back edges.
     - Case ``cycles`` at both levels, and a model test.
   * - S2
     - Updates of two different counts in one edge-count word on consecutive cycles lose an increment.
     - high
     - Forward the whole 64-bit count word, matched on the bucket, including a write in the same cycle.
     - Case ``bucket_pair``.
   * - S3
     - After a core reset, the rest of a cut region is accepted as a new region with default settings and no truncation flag.
     - medium
     - A start-of-region bit in ``tuser``. After a core reset the intake discards beats until one carries it.
     - Case ``resets``.
   * - S4
     - A short core reset between two ``apb_clk`` edges replays a held APB write instead of answering with an error.
     - medium
     - The core side's request synchronizer keeps running in reset, and a request that is already high after reset is answered with an error.
     - Top bench APB and reset runs.
   * - S5
     - One 256x64 buffer cannot hold the eight haplotypes of a legal region (19,200 bits), so the merge truncates.
     - medium
     - The merge stays on one partition until its last word and streams through both buffers as one FIFO.
     - Case ``bubbles``: a 1,050-base region whose eight haplotypes take 539 words (16,800 bits of bases), more than one buffer.
   * - L1
     - A partial beat inside a read inserts bases, because lanes past the kept run are written as code 0000 (an unmasked A) and every beat is rounded up to groups of eight codes. A reference sent as 5 bases and then 32 becomes 40 bases, and reads sent a base a beat take eight codes a base, so a region that fits is marked truncated.
     - high
     - Pack at code level with a remainder of 0 to 7 codes kept per read, rounding only at the read's end (commit a5e5948). Every read still starts on a group of eight codes.
     - Case ``reference``: a 37-base reference sent as 5 and 32 bases, partial beats of 1 to 31 bases inside the reference and an ordinary read, and a region of exactly 8,192 codes that is truncated if beats are rounded. The top's ``reference`` run failed at the partition port on the first of them before the fix and passes after it.
   * - L2
     - ``s_axis_read_tready`` stays high for up to three beats of a new region while all eight slots are taken. No beat is lost.
     - low
     - A slot-free term in the registered ready (commit bb429d9). A start of region inside an open region can't be foreseen by a registered ready, so it is taken without a free slot and ready then stays low until one frees, as the interface specification now states.
     - Case ``registers``: 17 regions with the results held fill every slot, and ``tready`` must stay low from the 18th region's first beat. The top's ``registers`` run failed there before the fix and passes after it.
   * - L3
     - An early unit run saw a dispatcher lose two beats, which the RTL as read does not explain.
     - medium
     - None found.
     - Probes bound into the top bench by ``tb/run_bench.sh`` (RTL only): every region's beats at the partition ports against the model's dispatch, and assertions in each dispatcher on the beat count against the slot's end, the descriptor, the prefetch entries and the held output. The partition bench checks its own beats at the port, and ``make gate-probe`` runs the port probes on the routed netlists. No run has lost a beat, and a rebuilt unit bench of the early run did not reproduce it. ``make proofs`` proves by k-induction that the intake, read store, dispatchers and band slices deliver every group once and in order, also when a slot is refilled while its previous region's last beat waits, and ``tests/units/refill.py`` drives that refill on the real units in ``make ci`` (run record "The dispatcher's lost beats").
   * - P1
     - The scan chains were stitched by location alone, after global placement, so consecutive flops of a chain sat behind different clock gates and leaf buffers. A hop has no logic, so it missed hold at FF by the skew between them, and 5,889 of a partition's 6,133 hold buffers and 1,914 of the top's 8,618 sat on shift hops.
     - medium
     - Once the clock tree is built, and before hold repair, the chains are stitched again in clock order: a depth-first walk of each clock's tree, latest branch first at FF, cut into chains of equal length. The stitch follows setup repair, and a hop longer than 20 um gets a buffer of its own, so that its wire loads no functional net (commits 1fd06cc, ad5f58b and 84fc990).
     - ``make hold-buffers`` gives the hold buffers of each level by class, with the shift row. ``make scan-shift`` runs every chain in its new order on the routed netlists. Run record "Release 1.1".
   * - P2
     - At the top, the region's registers and each clock gate took their clock from the root through a delay line of their own, of five to nine buffers. A path between two of those taps shared almost none of its clock path, and the 5% derates on more than 500 ps of it cost tens of ps of hold at SS.
     - medium
     - One delay line from the root matches the region with ``u_part0``, and the region's taps and gate taps hang on one node behind it with at most a short line each (commit cc9937c).
     - ``make hold-buffers`` (functional rows) and the clock-tree log's tap report. Run record "Release 1.1".
   * - P3
     - The read store and haplotype buffer SRAMs were clocked from whichever tap their place fell under, so every write pin paid the unshared spread on top of the SRAM's 50 ps of hold, with a chain of BUFx2 and BUFx4 cells for each pin.
     - medium
     - Each SRAM has a tap of its own on the branch of the registers that write it, and the haplotype buffers' clock leads their writers by two delay buffers, whose trade the plan's clocking section states (commit cc9937c).
     - ``make hold-buffers`` (macro rows) and the clock-tree stage's SRAM report. Run record "Release 1.1".
   * - P4
     - The hold repair margins (6 ps in the partition, 15 ps at the top) act on the flow's own estimates at the clock-tree and global-route stages, but had only been compared with sign-off on routed extractions.
     - low
     - ``make hold-margins`` times every hold endpoint of a level's final database on the placement estimate, on the global routes and on sign-off-style extraction, and gives each estimate's optimism by class and corner. On a first 1.1 layout it gave 6 ps in the partition, which keeps its margin, and 17 and 23 ps at the top's clock-tree and route stages, both from SRAM pins (commit 00fca00). On the released layout it gives 7 ps at the partition's route stage, 1 ps over its margin, which the ECO stage's timing on extracted wires covers.
     - ``make hold-margins`` and its failing cases in ``make ci``. Run records "Hold repair margins against extracted timing" and "Release 1.1".
   * - E1
     - A region that fills no bank can still build for more than 2^20 cycles, and then the 20-bit build-cycle count wraps. At k = 25 a reference puts 511 keys into bank 0 and leaves its free slot 200 buckets past bucket 0, and a read of 5,324 A bases follows. The all-A key (hash 0) is stored 200 buckets from its home, so each of its 5,300 lookups takes 201 passes, 1,065,300 cycles in all, and word 2 of this region (status cycle, for the all-A self-loop) is wrong. The early drop does not help here, because no bank has set its flag.
     - high
     - The count in ``lre_part_ctrl`` saturates at 2^20 - 1 in every region, not only in a table-full one (commit a47b4c1), and the specification says that a saturated word 2 means at least that many cycles. The ECO stage makes this change too, and its timing is read there, because the saturation joins the count's one-cycle increment.
     - Case ``long_chain`` (the all-A key stored 211 buckets from home, 212 passes a lookup, 1,128,401 cycles by the cycle model), run gap-free by ``make early-drop-bench``, where word 2 reads 1,048,575. ``make early-drop-release-1-1`` runs it on release 1.1's RTL, where word 2 reads 79,825, the model's count modulo 2^20 (run record "Release 1.2").
   * - E2
     - The cycle model sets its full flag while the dropping key is still in the compare stage, two cycles before the RTL's ``table_full`` reads 1. A model drop that reads that flag drops the key that reaches compare in the next cycle, while the RTL sends it round once more and drops it three cycles later, so word 2 is 3 cycles off when that key is the bank's last.
     - medium
     - The model's drop reads a flag of its own that is set as the RTL's is, one cycle after the dropping key's count stage. The model's existing flag still gives the status.
     - Case ``early_drop``, run with ``+gaps=0`` in the ECO's sign-off bench, so that word 2 is compared. It holds copies of the table-full regions of ``table_full`` and ``bank_limit``, and the patched bench compares word 2 exactly, since a tolerance of 4 cycles would pass a difference of 3. A flag read at compare changes word 2 of its first three regions by -2, -1 and -1. The model's unit test of the flag's timing fails on release 1.1's model and on one that reads the status flag.
   * - E3
     - Placing the ECO's new cells in the routed partition removes fill, and possibly taps, beside the gates that the patch frees. The frozen placement check of the ECO configuration fails on every start cell that is removed.
     - medium
     - Every removed start cell would be listed under ``except`` in the ECO configuration's ``[frozen]`` table, by the name that the check prints and with its reason, and the placement gets no other slack. The stage takes out 67 fill cells and frees no gate, and the check counts no removed start cell, since fill is not one, so the table excepts nothing.
     - Frozen check of ``signoff/lre_partition_early_drop.toml``: 30 cells added, 0 removed, 0 moved, 4 resized, 79 nets rerouted (run record "Release 1.2").
   * - E4
     - A patched tree or new partition views in release 1.1's build folders would make the top stale. The top's synthesis stamp hashes every RTL file of its design list (``lre_node_bank.sv`` among them) and the partition's abstract and slow view, and every top layout stage hashes the partition's views, so make would synthesize and lay out the top again. Its netlist follows the partition's views (the same RTL gave 27,587 cells on release 1.0's and 26,760 on release 1.1's), so the top's frozen netlist, placement and routing checks would fail, and views written over release 1.1's would leave release 1.1's own top out of date.
     - medium
     - The ECO has its own build folder (``build/eco/early_drop``) and make rules, and reads release 1.1's final databases as plain inputs that it never rebuilds. The top's ECO step copies release 1.1's routed top database, runs no synthesis or layout stage, merges the GDS with the new partition's, and names the new partition's abstract, GDS and timing views in the top's ECO configuration.
     - ``make early-drop-release-intact`` holds release 1.1's hand-off files to their manifest after the ECO's rules, and the sha256 of all 248 files of release 1.1's build folder, its stamps among them, were equal before and after every ECO target. At the top, the frozen check of ``signoff/lre_top_early_drop.toml`` against release 1.1's routed netlist and ``make early-drop-top-kept``, which compares the DEFs byte for byte, since sign-off refuses a start equal to the final layout.

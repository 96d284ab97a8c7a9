Arno-LRE design plan
====================

Arno-LRE is the local reassembly engine of a somatic variant-calling accelerator. For each active region it takes
the reads, builds a de Bruijn graph of their k-mers, prunes weak edges, and returns either a cycle flag, so that
software reruns the region at a larger k, or up to eight best-scoring haplotypes. The chip carries eight engines;
this block is one of them. It is built on ASAP7 at a 1.15 GHz core clock as a top level ``lre_top`` holding four
copies of one hardened partition ``lre_partition``. Ports, formats and registers are specified in the interface
specification, and this page covers how the design works and how it is laid out.

Levels and size
---------------

========== ================= =================================== ===========================================
Level      Module            Placed as                           Estimate
========== ================= =================================== ===========================================
top        ``lre_top``       the block                           32,000 cells, 6 SRAMs
partition  ``lre_partition`` ``u_part0`` to ``u_part3``, west to  60,000 cells, 16 SRAMs each
                             east, all R0
========== ================= =================================== ===========================================

The sizing parameter is ``LANES``, the number of hash lanes per partition, each with its own node bank. It is 4,
set as the default in ``lre_partition.sv``, and the partition is instantiated without overrides. At four lanes the
block holds 4 x 16 + 6 = 70 SRAMs. The cell counts of the first synthesis and the reason for the final value are
recorded in ``runs/``.

How a region flows
------------------

The intake masks low-quality bases, packs each base as a 4-bit code {end of read, mask, base} into 64-code words
and stores the region in a free read-store slot. Each of the four read-store SRAMs holds the two slots of one
partition, so every partition is double-buffered: one region builds while the next one is stored. Once the last
read of a region is stored, the partition's dispatcher sends a header beat, the reference read and then the other
reads over the partition's 32-bit base stream, eight codes a beat. The partition builds the graph, searches it and
returns its result, which the merge buffers and sends on the 128-bit output.

Because a region is dispatched only when it is complete, a build never waits on the intake. Settings (tag, k,
prune count, quality threshold) are latched into the slot's descriptor at the region's first beat, so a region
waiting in a slot keeps them when software reprograms the registers for a rerun.

Top units
---------

==================== =========================================================================================
Unit                 Job
==================== =========================================================================================
``lre_apb_bridge``   APB4 slave in ``apb_clk``, forwarding each access to ``core_clk`` as held address and data
                     under a four-phase request and acknowledge handshake
``lre_regs``         registers and counters in ``core_clk``
``lre_intake``       256-bit AXI4-Stream slave: masking, packing, framing, slot choice, descriptors
``lre_read_store``   four 256x256 SRAMs, one per partition, two slots each; writes have priority over reads
``lre_dispatch``     one per partition: header, reference read, other reads, eight codes a beat
``lre_stream_slice`` two-entry register slice with registered ready, in the bands along the strip
``lre_merge``        takes one partition's result at a time through two 256x64 buffers onto the output
==================== =========================================================================================

The merge stays on one partition from its first result word to ``hap_last``. Its two buffers work as one FIFO of
64-bit entries interleaved on the address's low bit, so one output beat is one read of both macros, and a result of
any length passes while the output drains. The largest result (eight haplotypes of a 2,048-node path plus k bases)
is about 1,050 words, which no single buffer could hold.

Partition units
---------------

=================== ==========================================================================================
Unit                Job
=================== ==========================================================================================
``lre_base_rx``     port register, header capture, one shared k-mer window over the current read
``lre_hash_lane``   one per lane: hashes a k-mer to a bank and bucket
``lre_xbar``        LANES x LANES crossbar with a queue per lane and bank pair and a round-robin arbiter per bank
``lre_node_bank``   one per lane: node table lookup, insert and probe, insert write buffer, edge-count
                    read-modify-write, clear, and the search port
``lre_search``      depth-first walk, cycle detection, scores and back-pointers, eight best paths
``lre_hap_tx``      result words onto the result stream
``lre_part_ctrl``   phases (clear, idle, build, search, emit) and status
=================== ==========================================================================================

Build pipeline
--------------

The shared window hands the k-mers to the lanes in stream order, the n-th k-mer of a region to lane n mod LANES,
so a beat of eight k-mers takes two cycles at four lanes. A masked base breaks the window, and no k-mer that
contains it is issued, so masked bases cost no lane cycles. The port register takes the next beat as soon as at
most LANES k-mers of the current one remain after this cycle's group, and those wait in a carry register and go
out with the first k-mers of the next beat. The k - 1 bases at the start of a read, which give no k-mer, then
overlap the last group of the read before, which takes the receiver alone from 756 to 801 permille on the
workload in the cycle model.

===== =========================================================================================
Cycle Stage
===== =========================================================================================
1     base beat accepted into the port register
2     window extract, first group of LANES k-mers to the lanes
3     hash
4     queue write and request to the bank arbiter
5     grant, bank address register (node bucket and edge-count word)
6     node table and edge-count words read
7     key compare against both slots of the bucket image: hit, insert or probe
8     count selected, forwarded, incremented with saturation at 255
9     edge-count write, node insert into the write buffer
===== =========================================================================================

With at most LANES carried k-mers ahead of it, a beat accepted in cycle 1 issues its last k-mer by cycle 4, so its
last count write comes by cycle 11 at four lanes, which is the requirement. The look-ahead depth is held to
3 x LANES - 8 below four lanes for the same reason. An assertion in ``lre_partition`` stamps every k-mer with its
beat's acceptance cycle and checks each one that meets no conflict, stall or probe; on the benches' traffic such
k-mers write by cycle 10.

Three loops have to close in one cycle each. The crossbar returns its grants to the lanes in the cycle they are
requested, and a lane's ready depends only on its queue's occupancy. The edge-count read-modify-write issues every
cycle in every bank. The count word is read at the bucket's address in parallel with the node table, since the
slot only selects a byte, and every update between that read and its write is forwarded as the whole 64-bit word.
Forwarding a single count would lose an increment when two different counts of one word are updated on
consecutive cycles. The node table is forwarded the same way, as whole bucket images: the compare in cycle 7 sees
the stored bucket overlaid with every younger insert to that bucket still in the pipeline or the write buffer, and
the insert writes that overlaid image, so two new keys in one bucket on consecutive cycles both survive.

A probe re-enters the bank at cycle 5 with the next bucket and has priority over new grants. A k-mer may examine
every bucket of its bank, so the bank reports table full only when it is full. A shorter probe limit would make the
outcome depend on the order in which a bank serves its lanes: with a limit of 16 buckets the model found table full
in 19 of 200 random regions at 60% load.

Node table load
---------------

A bank's single node-table port serves lookups, probes and the write buffer's drains. At 0.65 k-mers per lane and
cycle, with a fraction f of new k-mers and a probe rate p, the load is about 0.65 x (1 + f + p). A region that
fills the table to 70% has f of at least 0.2, which brings the load to 0.85. A single queue at each lane head
saturates near 0.655 per lane at this load from head-of-line blocking alone, and two-entry queues per lane and bank
pair reach only about 0.64. In small regions one bank can also carry up to 30% of the k-mers.

The design therefore has a queue of eight entries for every lane and bank pair and an insert write buffer of 16
bucket images, one entry per bucket, which drains on cycles that the port has free. A lookup or probe whose bucket
is in the buffer takes the image from there and skips the SRAM read, so that the port drains an entry in that
cycle instead. The cycle model in ``model/cycle_model.py`` follows the banks register for register and sets the
depths from the workload's regions:

============================================ ======= ================
Design (cycle model on the workload)         Overall Lowest partition
============================================ ======= ================
queue 4, buffer 8, skip                      651     618
queue 8, buffer 16, skip                     694     662
queue 8, buffer 32, skip                     710     675
============================================ ======= ================

A buffer of 32 would add 13 permille for 17,500 cells and miss the clock in the grant loop. Because the grant
keeps one entry free for every k-mer between grant and compare, the buffer never fills.

Each partition has 2 x 256 x LANES = 2,048 node slots. Linear probing degrades sharply above about 70% load, so the
workload's regions stay under 1,433 distinct k-mers, and a region that fills the table returns table full.

Search
------

After the build the search engine walks the pruned graph depth first from the source. A back edge sets the cycle
flag. A cycle that the source cannot reach must be flagged too (a read that starts with a run of one base gives a
self-loop that no reference k-mer leads to), so after the source's walk the engine sweeps every slot and starts a
further walk from each valid node not yet visited, only to look for back edges.

Before the walk, a marking pass records each node's pruned out-edges in its score entry. A lookup of an absent key
in a nearly full bank can probe all 256 buckets, so the walk never looks up a successor that the marks rule out.

In post-order each node reached from the source gets its best score to the sink, a back-pointer, its path length
to the sink and its number of paths to the sink (saturated at eight). The walk keeps its stack in the score
table: each node's 32-bit entry holds the parent's first base, from which the parent key follows, so no separate
stack memory is needed. The path count gives the result header's haplotype count before any path is walked, so
each path is walked once, its bases emitted and its candidates created in the same pass. On the workload's
regions the search takes 34 to 35 cycles a node, and about 8 cycles a base of each path. Once the scores are known, the eight best paths follow by
recursive deviations on the acyclic graph. Each accepted path adds candidates only at nodes after its own last
deviation, so a path that combines independent variants is found (two SNVs 40 bases apart give all four
combinations). A list of seven candidates is exact, because at most seven more paths are taken.

Memories
--------

========= ============================================================================== ========= ====================== ====================
Level     Use                                                                            Count     Macro                  Wrapper
========= ============================================================================== ========= ====================== ====================
top       read store, two slots of 128 words                                             4         ``fakeram7_256x256``   ``lre_sram_256x256``
top       haplotype buffers                                                              2         ``fakeram_256x64``     ``lre_sram_256x64``
partition node table, one bucket of two 64-bit slots a word                              LANES     ``fakeram_256x128``    ``lre_sram_256x128``
partition edge counts, one bucket a word, two macros interleaved on the bucket's low bit 2 x LANES ``fakeregfile_128x64`` ``lre_rf_128x64``
partition scores and walk state, two 32-bit entries a word                               LANES     ``fakeram_256x64``     ``lre_sram_256x64``
========= ============================================================================== ========= ====================== ====================

Every macro has its pins on the left edge in M4 and only a typical Liberty view, so every figure that depends on
their timing is an estimate. The kit's simulation models merge a write into the stored word and the register
file's model has the wrong ports, so ``rtl/models/`` holds our own models of all four, written from their LEF pins.
A write replaces the word, read data is registered, a read during a write to the same address returns the old
word, and an unknown address corrupts the array. The 256x128 and 256x64 macros have no write mask, so a node
insert writes the whole bucket and carries the other slot forward.

Clocks, modes and resets
------------------------

========== =================== ======== =========================================================
Clock      Period              Pin      Domain
========== =================== ======== =========================================================
core_clk   0.870 ns (1.15 GHz) west     everything except the APB slave
apb_clk    10.0 ns             west     the APB slave and its side of the bridge
========== =================== ======== =========================================================

The ``func`` mode times both clocks at their periods. The ``shift`` mode holds ``scan_en`` at 1 and times both
clocks at 10 ns. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 26 ps of setup
uncertainty and 8 ps of hold uncertainty.

The kit has no scan flop with an asynchronous reset, so every register has a synchronous reset or none. Each reset
pin passes a two-flop synchronizer in its own domain. The synchronized core reset is registered once more at each
partition's entry and at the top's units before it fans out, while the ready and valid registers of every port are
cleared straight from the synchronizer output. They close one cycle before the logic behind them enters reset and
open in the first cycle after it leaves, so no port accepts a transfer in any cycle of its unit's reset.

The synchronized core reset reaches the partitions through ``u_reset_pipe_p0`` to ``p3``, one register beside
each partition in the band, since u_part3 lies about 850 um from the synchronizer. Each partition and the band
slices beside it therefore enter and leave reset one edge after the top's own ports, whose window is unchanged.

The core clock enters at the west edge and runs east as a trunk of inverters in the north band, on M6 and M7 with
a repeater at most every 120 um and a node above each partition's clock pin. Each node drives that partition's
pin and the stretches of both bands beside it, and delay lines match each group to its anchor. The partitions are
not clocked at one latency: each one is clocked later than its west neighbour, and that difference falls on the
slice hops between them, which have slack to spare. The clock then reaches the top region and its ports well
before the 950 ps at SS that a single tree across the strip gave, which cost about 100 ps of derate on every port
path. The integration notes give the layout's arrivals (Clocks section).

The top region hangs on one node in its middle, ``clock_region``. A delay line from the root to that node matches
the region with ``u_part0`` and the bands beside it. Below the node, the tap of the region's registers and the tap
of each clock gate keep only a short line of their own, at most four delay buffers, which evens out the different
depths of the trees below them. A hold path between two of these taps therefore shares its clock path down to the
node, and the 5% derates act only on the residue and the trees. In release 1.0 every tap had its own line of five
to nine buffers from the root and shared nothing below it, so the derates acted on more than 500 ps of each clock
path, and the clock-tree stage added 5,291 hold buffers where it now adds 1,791.

Each SRAM is clocked from the branch of the registers that write it. The flow traces its write enable and write
data pins back to the registers that drive them and takes the clock gate behind most of them, which is the
intake's for the read store and the merge's for the haplotype buffers. The SRAM has a tap of its own beside its
clock pin, fed from that gate's tap, with a delay line that sets its clock a chosen lead ahead of the writing
registers. An earlier SRAM clock gives its inputs more hold and less setup, and its read data more setup and less
hold. The SRAMs' hold time is 50 ps at every input, so the inputs need the hold most. The haplotype buffers take a
lead of two delay buffers, since their inputs have setup to spare. The read store's inputs do not, because the
ready of each partition's first base slice reaches the enable of its SRAM, so the read store is matched to the
intake's registers without a lead. The routing stage matches the SRAMs again to the same leads, which the database
keeps. The figures below are the worst slacks at the clock-tree stage before repair, in ps. They rest on the
SRAMs' typical-only views, so they are estimates.

======================== ================= =========== ========== ========== ==========
SRAMs                    Lead, SS / FF     Input       Input      Read data  Read data
                                           setup, SS   hold, FF   setup, SS  hold, FF
======================== ================= =========== ========== ========== ==========
haplotype buffers        none              +211.9      -9.1       +376.1     +166.5
haplotype buffers        58 / 45 (chosen)  +152.4      +25.4      +443.0     +135.6
read store               16 / 13           +10.4       +16.0      +461.6     +161.5
======================== ================= =========== ========== ========== ==========

The read store's lead of 16 ps is what remains of matching it in steps of one delay buffer (about 35 ps at SS).

The only crossings are the APB bridge and the reset synchronizers. A short core reset can fall between two
``apb_clk`` edges, so the APB side never sees it. We keep the core side's request synchronizer running through
reset, and after reset a request that is already high is answered with an error and no register access, which
stops a held request from replaying its write.

Scan and clock gating
---------------------

Every flop is on a scan chain. The x1 scan flop is withdrawn, so scan flops are SDFH x2 and larger, and their QN
output inverts along the chain. A partition has eight chains, each ending in a lockup latch, with ``scan_in`` on
its west edge and ``scan_out`` on its east edge at matching heights. At the top, chain c (0 to 7) runs from
``scan_in[c]`` through chain c of ``u_part0`` to ``u_part3`` and returns through its share of the top's own
``core_clk`` flops to a lockup latch and ``scan_out[c]``. The partitions' ``scan_in`` pins then keep the drivers
that the RTL gives them, and the long return from the east end runs from ``u_part3``'s falling-edge latch to a
flop, with half a shift period to cross the strip. Chain 8 holds the ``apb_clk`` registers alone.

The chains are stitched twice. After global placement they are stitched by location, so that placement sees them.
Once the clock tree is built and setup is repaired, and before hold repair, they are stitched again in clock order:
a depth-first walk of each clock's tree from its port, taking the latest branch first at FF, is cut into chains of
equal length. A hop longer than 20 um, which happens where the walk moves from one branch to the next, gets a
BUFx2 beside the flop that launches it, so that its wire does not load the flop's functional net. Stitched before
setup repair, those wires cost the partition about 650 repair buffers and 2,100 more LVT cells. A shift
hop has no logic, so its hold slack is the launch flop's clock to output less the capture flop's hold, the hold
uncertainty and the skew between the two. Consecutive flops in clock order share all of their clock path but the
last branch, and most hops run from a later arrival to an earlier one, where the skew helps. In release 1.0 the
chains were stitched by location alone, so that consecutive flops often sat behind different clock gates and leaf
buffers, and 5,889 of a partition's 6,133 hold buffers sat on shift hops. At 100 MHz a hop has nearly 10 ns of
setup, so the longer hops between branches cost nothing in shift. Integrated clock gates, with their test pin on ``scan_en``, stop idle
lanes, banks and the search engine in the partition and idle units at the top. A bank's gate is open only
while the bank has work (a k-mer queued for it or in its pipeline, an insert in its write buffer, its clear or the
search), during reset and in the cycle that reports its clear done, so every bank's clock stays stopped through the idle phase
between the clear and the next region's header. Clock gates, synchronizers and
SRAMs are instantiated only through the wrappers in ``rtl/common/``.

Approved cells
--------------

``flow/approved_cells.py`` derives the approved list from the installed ASAP7 libraries at build time, in the R, L
and SL flavours alike, and prints how many cells it withdraws in each, so a change in the kit shows. It withdraws
every drive that is not a whole number (any name matching ``x[0-9]*p[0-9]+``, which also catches x1p5, x2p67,
x5p33, x6p67 and x9p33, fillers included), every AOI and OAI form other than AOI21, AOI22, OAI21 and OAI22 (the
A2O1A1I and O2A1O1I compounds included), ``FAx1``, ``HAxp5``, the ``MAJ`` cells, and ``SDFHx1`` and ``SDFLx1``.
Synthesis, clock tree, repair, hold fixing, fill and every ECO step get the list, and a check counts withdrawn
instances and the SLVT share (at most 35% per level) in every netlist.

Floorplan
---------

The outline is a 5:1 strip between the active-region finder on the north long edge and the read-likelihood array
on the south long edge.

**Partition.** Each bank's four macros form one column 16.72 um wide: the 256x128 node table (84 um), the two
register files side by side (33.6 um) and the 256x64 score table (42 um), with 0.48 um between stacked macros so
that no pin on a lower edge runs into the macro below, 160.56 um in all. Banks 0 and 1 stand along the west edge,
mirrored (MY) so that their pins face inward, and banks 2 and 3 along the east edge at R0, bank 0 and bank 3 flush
with the core edge because rows under 14 um beside a macro get no tap. Between the two columns of a side a 21.6 um
channel holds the outer bank's pin access and rows. An M5 keep-out 0.15 um either side of each register file's
pin edge makes the router reach those pins on M4. The base receiver and lanes lie along the north edge under the
base pins, the crossbar and bank pipelines in the centre, and the search and result logic in the south strip
below the bank columns, by the result pins. The clock pin is at the middle of the north edge.

**Top.** The top region sits at the west end beside the west pins. The four read-store SRAMs stand in two columns
of two facing a central logic spine (the west column MY), which carries the intake write bus and the four
dispatchers. The two haplotype buffers sit back to back at the south end of the spine, by the output pins, and the
APB slave, the bridge and the reset synchronizers in a strip along the west edge. The region is
17.28 + 2 x 33.25 + 2 x 19.44 + 2 x 16.72 = 156.1 um wide. The four partitions follow eastward in one row at R0
with 12 um channels, which carry only routing (the scan connections between partitions), because rows there
would be too short for taps. A band 10 um high runs along each long edge outside the partitions. The partitions
occupy M1 to M6 and M7 is vertical, so the top's horizontal wires travel only in the bands: the base streams run
east in the north band and the results west in the south band. Slice k of each stream and the reset register
``u_reset_pipe_pk`` sit in the band beside partition k, so each hop is one partition pitch (about 234 um).

**Outline.** The partition's shape is solved for a 5:1 strip from the synthesized cells. The partition core needs
A = (cells + macros) / 0.62, where every plain flop counts at its scan twin's size. The strip is
m + R + n(w + 2m) + (n + 1)c wide and h + 2m + 2b high for a core of w x h = A, with margins m = 1.08 um, n = 4
partitions, channels c = 12 um, bands b = 10 um and the top region R. Setting the width to five times the height
gives 5h^2 - Kh - nA = 0 with K = 115.32 um. For the netlist of commit e499d83 (13,793 um2 of cells and
10,674 um2 of macros, A = 39,463 um2) the partition core is 208.2 x 189.5 um, its die 210.4 x 191.7 um, and the
top die 1059.7 x 212.0 um, exactly 5:1, or 224,600 um2. The outline was frozen with the RTL at commit e60991d (partition core 208.224 x 189.540 um, top die
1059.696 x 211.950 um), and the floorplan scripts stop if a later netlist moves it.

**Pins.** Read intake on the north edge above the spine, haplotype output on the south edge below the merge, and
clocks, resets, APB and scan on the west edge.

**Power grid.** Partitions route signals on M1 to M6 and the top on M1 to M7, while M8 and M9 carry the chip's
grid. A partition's grid has M1 and M2 followpins on the rows, M5 straps over the whole core (which also cross the
macros' M4 rails), and M6 straps that are its supply pins, with vias from M2 to M5 and from M5 to M6. The top adds
M7 straps over the partitions and an M8 and M9 mesh. The M7 straps are 0.544 um wide at a pitch of 9.266 um, which
is the partition pitch of 222.384 um divided by 24, so every partition sees the same straps, and one VDD and VSS
pair straddles the centre line of each partition. The partitions take their supply on their M6 pins from every
M7 strap that crosses them. The drop analysis draws a partition's current at the middle of its M6 pins, and with
the nearest strap 4 um from that point the current ran along the 0.288 um pins and read 4.1% at the top. The M8
and M9 straps are 1.6 um wide. M8 runs at a pitch of 10.8 um, and M9 at 18.532 um, which is the partition pitch
divided by 12, so that the M9 straps also fall alike on every partition. The chip's grid feeds the block at its M9
straps, which are the top's supply pins over their whole length (57 VDD and 57 VSS shapes across the strip), and
the analysis takes its sources there. The 3% static IR budget is split as 1.0% inside a partition and 2.0% from the M9 feed points to the
partition pins and the top's cells, because the drops of the two levels add. The IR analysis uses the requirements' SRAM powers (256x256 4.0 mW, 256x128 2.4 mW, 256x64 1.4 mW, 128x64 register
file 1.2 mW).

Verification
------------

The reference model ``model/lre_model.py`` follows the interface specification bit for bit and writes the test
cases and their expected results into ``tests/cases/``. The top and partition benches read them and are written from the
specification, not from the RTL. The workload run measures the insertion rate and gives the activity for power.
The test plan is in ``tb/README.rst``, and the design review lists its cases with their tests.

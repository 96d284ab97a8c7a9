Arno-LRE interface specification
================================

Arno-LRE takes the reads of one active region at a time on an AXI4-Stream input, builds a de Bruijn graph of
their k-mers in one of four partitions, and returns for each region either a status or up to eight best-scoring
haplotypes on an AXI4-Stream output. Registers sit on APB. This page specifies what is seen at the ports of
``lre_top`` and of the hardened partition ``lre_partition``, completely enough to verify either from its ports.
The reference model (``model/lre_model.py``) follows this page bit for bit.

Top ports
---------

All ports except the APB slave and ``apb_rst_n`` belong to ``core_clk``.

======================== ===== ====== =====================================================================
Port                     Dir   Width  Function
======================== ===== ====== =====================================================================
``core_clk``             in    1      core clock, 1.15 GHz
``core_rst_n``           in    1      core reset, asynchronous, active low
``apb_clk``              in    1      APB clock, 100 MHz, asynchronous to ``core_clk``
``apb_rst_n``            in    1      APB reset, asynchronous, active low
``s_axis_read_tvalid``   in    1      read intake valid
``s_axis_read_tready``   out   1      read intake ready (from a register)
``s_axis_read_tdata``    in    256    32 bases, base i in bits [8i+7:8i] as {quality[5:0], base[1:0]}
``s_axis_read_tkeep``    in    32     one bit a base
``s_axis_read_tlast``    in    1      last beat of a read
``s_axis_read_tuser``    in    3      bit 0 reference read, bit 1 end of region, bit 2 start of region
``s_axis_read_tid``      in    8      region tag
``m_axis_hap_tvalid``    out   1      result valid
``m_axis_hap_tready``    in    1      result ready
``m_axis_hap_tdata``     out   128    four 32-bit result words, word w in bits [32w+31:32w]
``m_axis_hap_tkeep``     out   16     one bit a byte
``m_axis_hap_tlast``     out   1      last beat of a region's result
``m_axis_hap_tid``       out   8      region tag of the result
``apb_paddr``            in    12     byte address
``apb_psel``             in    1
``apb_penable``          in    1
``apb_pwrite``           in    1
``apb_pwdata``           in    32
``apb_pstrb``            in    4      byte write strobes
``apb_prdata``           out   32
``apb_pready``           out   1
``apb_pslverr``          out   1
``scan_en``              in    1      scan shift enable, 0 in functional use
``scan_in``              in    9      chains 0 to 7 on ``core_clk``, chain 8 on ``apb_clk``
``scan_out``             out   9
======================== ===== ====== =====================================================================

Bases are coded A = 0, C = 1, G = 2, T = 3 everywhere.

Read intake
-----------

A region is a sequence of reads, and a read is a sequence of beats. Every read starts on a new beat. The bases of
a beat are those of lanes 0 to n - 1, where n is the length of the run of set bits that starts at ``tkeep[0]``
(n = 32 when every bit is set); lanes from the first clear bit on are ignored. Only the last beat of a read should
be partial, but the bases of a partial beat inside a read are simply appended. A beat whose ``tkeep[0]`` is clear is
accepted and dropped whole, with its ``tlast`` and ``tuser``.

=============== ======================================================================================
Signal          Meaning
=============== ======================================================================================
``tlast``       this beat ends a read
``tuser[0]``    the read is the reference, sampled on the read's first beat
``tuser[1]``    this beat ends the region, and with it the read, even without ``tlast``
``tuser[2]``    this beat starts the region (set on the first beat of its first read)
``tid``         the region tag, sampled on the region's first beat
=============== ======================================================================================

At a region's first beat the intake latches the tag and the current k, prune count and quality threshold into
the region's descriptor, so a register write takes effect at the next region. Every base of a read whose quality
is below the region's threshold is masked, except in the reference read, which is never masked. The first read
with ``tuser[0]`` set is the reference, wherever it stands in the region. A later read with ``tuser[0]`` set is an
ordinary read.

Each region is stored in one of eight read-store slots, two per partition. A slot holds 8,192 base codes, and
each read takes its length rounded up to a multiple of eight codes. Only whole reads are stored: the first read
that does not fit, and every later read of the region, are dropped, and the region is marked truncated. If the
reference read was not stored whole (or the region has none), the region is sent without a reference and
returns the no-reference status.

While no slot is free, ``tready`` stays low outside a region, so the first beat of the next region waits for a
slot (and so do the beats that would be discarded before it). Because ``tready`` comes from a register, a beat
with ``tuser[2]`` set inside an open region is accepted even when no slot is free, and ``tready`` then stays low
until a slot is free. A region takes its slot, and counts in ``REGIONS_ACCEPTED``, as its first beat is accepted,
except that a region started inside an open region while no slot is free takes a slot, and counts, only once one
frees.

A beat with ``tuser[2]`` set while a region is still open (no end of region seen) closes the open region as
truncated, dropping its incomplete read, and starts a new region with that beat as the first of its first read.
Outside a region, that is after every core reset and after each end of region, the intake accepts and discards
beats until one with ``tuser[2]`` set, so the rest of a region that a reset cut is never taken for a new region. ``tready`` is low whenever the ``enable`` bit of ``CONTROL`` is 0.

A region is sent to the partition that owns its slot once its last read is stored, and a partition takes its two
slots in the order they were filled. A new region goes to an idle partition, one that is not busy and has both
slots free, when there is one. Beyond that, which partition receives a region is not specified.

A slot is free again once the last beat of its region has left the read store for the partition's base stream.
The stream to partition p holds 2p + 3 beats on the way (the dispatcher's output register and two in each of the
p + 1 band slices), and a partition at work holds the next region's header and one beat behind it. So while every
partition works on a region whose beats it has all taken, regions sent as the header alone fill 2p + 5 places in
the stream of partition p before they wait in its slots. The intake then takes 32 + 8 = 40 such regions before
``tready`` stays low.

Results
-------

Each region gives one result, a sequence of 32-bit words.

=========== ================================================================================================
Word        Content
=========== ================================================================================================
0           [7:0] tag, [10:8] status, [14:11] haplotype count (0 to 8), [19:15] k, [27:20] prune count,
            [28] region truncated, [31:29] zero
1           k-mer insertions of the region
2           build cycles of the region
then        for each haplotype in rank order: one word with [15:0] length in bases and [31:16] score
            (signed), then ceil(length / 16) words of bases, base j in bits [2(j mod 16)+1:2(j mod 16)] of
            word j / 16, unused bits zero
=========== ================================================================================================

====== =============== =========================================================================================
Status Name            Meaning
====== =============== =========================================================================================
0      ok              haplotypes follow (possibly none, when the sink can't be reached from the source)
1      cycle           the pruned graph has a cycle, so software reruns the region at a larger k
2      table full      a k-mer found neither itself nor a free slot within the probe limit
3      no reference    the region has no whole reference read, or its reference gives no k-mer (it is shorter
                       than k, or at the partition its masked codes leave no whole window)
====== =============== =========================================================================================

Status 3 takes precedence over 2, and 2 over 1. Every status other than ok carries no haplotypes. With status
3 no k-mer is issued, and words 1 and 2 are zero.

On ``m_axis_hap`` a result travels as 128-bit beats of four words, the first word of the beat in bits [31:0].
The last beat may hold one to four words, and ``tkeep`` marks their bytes from bit 0. ``tlast`` is set on the
result's last beat, and ``tid`` carries the tag on every beat. A beat never holds words of two results. Results
leave in completion order, which need not be the order of arrival, so a consumer matches them by tag. A result of
any length is sent whole.

Graph and haplotypes
--------------------

**k-mers.** Within each read, a k-mer ends at every base position p (from 0) with p >= k - 1 for which bases p - k + 1
to p are all unmasked. Each such k-mer is issued once. Its key is the 2k-bit value of its bases, the first base in
the most significant bits and the last in bits [1:0]. It has an in-edge when the k-mer ending at p - 1 was issued
too, and its predecessor base is the base at p - k. The reference's k-mers are issued first. With status 3 none
are issued.

**Graph.** Each distinct key is a node. Each node keeps four 8-bit in-edge counts, one for each predecessor base.
Every issued k-mer with an in-edge adds one to its node's count for its predecessor base, saturating at 255.
Let u be a node with first base f and let x = ((u << 2) | b) mod 4^k be its successor on base b. The edge from u
to x has count c(u, b), the count of x for predecessor base f when x is a node, and 0 otherwise. An edge is in the
pruned graph when c(u, b) >= max(P, 1), where P is the region's prune count. The source is the reference's first
issued k-mer and the sink its last.

**Cycle.** If the pruned graph has a directed cycle anywhere (a self-loop included, and whether or not the source
reaches it), the status is cycle.

**Scores.** Scores are 16-bit signed fixed-point log2 weights with four fraction bits. For an integer x >= 1 let
m = floor(log2 x) and L(x) = 16m + ((16x >> m) mod 16). For a node u let T(u) be the sum of c(u, b) over its pruned
out-edges. The edge weight is w(u, b) = L(c(u, b)) - L(T(u)), between -159 and 0. Let NEG = -32768 and
sat(y) = max(y, -32767). The sink's score is 0. Any other node u takes the best value of sat(w(u, b) + S(x)) over
its pruned out-edges with S(x) != NEG, where S is the score. The smallest base b that reaches that value is u's
back-pointer. A node without such an edge has score NEG. If S(source) is NEG the result is ok with no haplotypes.
When the source is the sink, the result holds one haplotype of k bases with score 0.

**Paths.** A path runs from the source v0 through v1 to vn, the sink, and its haplotype is the source's k bases
followed by the base taken on each edge, so its length is k + n. The best path follows back-pointers from the
source, and its score is S(source). Further paths come by recursive deviations (Eppstein's method on the acyclic
graph). A path deviates at position i when its edge from vi is not vi's back-pointer. When a path P with score
S(P), whose last deviation is at position j (j = -1 for the best path), is accepted, we create a candidate for
every position i from j + 1 to n - 1 in increasing order and, at each, every base b in increasing order for which
the edge from vi on b is in the pruned graph, b is not vi's back-pointer and S(x) != NEG. The candidate follows P
to vi, takes base b, and then follows back-pointers to the sink. Its score is
sat(S(P) + w(vi, b) + S(x) - S(vi)), computed without intermediate rounding. Candidates are ranked by score, higher
first, and then by order of creation, earlier first. After each acceptance the first-ranked candidate is removed
and accepted next, until eight paths are accepted or no candidate is left. The haplotypes are the accepted paths
in order of acceptance, and the result's count is their number. A path with m - 1 deviations is accepted m-th at
the earliest, so no path needs more than seven.

**Node table.** The table has LANES banks of 256 buckets with two slots each. A key's 16-bit hash is

    h = x[15:0] ^ rotl(x[31:16], 3) ^ rotl(x[47:32], 7) ^ rotl(x[63:48], 11)

where x is the key zero-extended to 64 bits and rotl rotates a 16-bit value left. The key's bank is
(h[15:8] * LANES) >> 8 and its home bucket h[7:0]. A lookup examines the home bucket and then the following buckets
of its bank (wrapping from 255 to 0), and stops at the first bucket that holds the key or has a free slot. A new
key takes the first free slot, slot 0 before slot 1. A k-mer that finds neither in all 256 buckets of its bank sets
the table-full status, so a region reports table full exactly when more than 512 distinct keys fall into one bank,
whatever the order in which the bank serves its lanes.

**Counts.** Word 1 of the result counts the issued k-mers, including those issued after the table filled. Word 2
counts the cycles from the one in which the partition takes the region's header from its port register to the one
in which its last k-mer leaves the bank pipeline (its edge-count write).

Partition base stream
---------------------

Each partition gets its regions over a 32-bit valid/ready stream (``base_valid``, ``base_ready``, ``base_data``,
``base_last``). A transfer happens at a rising edge of ``core_clk`` with valid and ready both set. A region is a
header beat followed by code beats, and ``base_last`` marks its final beat. The first beat after reset and every
beat after one with ``base_last`` is a header.

=========== ===========================================================================================
Header bits Content
=========== ===========================================================================================
[7:0]       tag
[12:8]      k, 15 to 31
[20:13]     prune count
[21]        reference present: the first read is the whole reference
[22]        region truncated
[31:23]     zero
=========== ===========================================================================================

A code beat holds eight 4-bit base codes, code i in bits [4i+3:4i] and the earliest base in code 0. A code is
{end of read, mask, base[1:0]}. Every read starts at code 0 of a beat, and the codes after an end-of-read code in
the same beat are ignored (the top sends zeros there). When the reference is absent the top sends the header
alone, with ``base_last`` set. The partition consumes any code beats that follow such a header and issues no
k-mer from them.

The partition returns each result on a 32-bit stream (``hap_valid``, ``hap_ready``, ``hap_data``,
``hap_last``) as the word sequence above, one word a beat, with ``hap_last`` on the last word. The partition
holds ``hap_valid`` and its word until the transfer, and a base beat may be withdrawn before its transfer. The
partition accepts the next region's header while it works on the current one, and one beat behind it, but starts
that region's build only after its result has left and its tables are cleared.

Registers
---------

Registers are 32 bits wide on word addresses (``apb_paddr[1:0]`` is ignored). They live in the ``core_clk``
domain behind a four-phase handshake, so each access takes four wait states at the rated clocks. ``apb_pstrb``
selects the bytes that a write changes. An access to an unlisted address, a write to a read-only register, and a
write of a k outside 15 to 31 complete with ``apb_pslverr`` and change nothing. A read with an error returns zero.
Bits outside the listed fields read as zero and are ignored by writes, so the k check looks at bits [4:0] alone,
and only in a write of byte 0.

=========== ===================== ==== ======= =====================================================================
Address     Name                  Type Reset   Bits
=========== ===================== ==== ======= =====================================================================
0x000       CONTROL               RW   0x1     [0] enable: the intake accepts beats
0x004       KMER_LENGTH           RW   25      [4:0] k for new regions
0x008       QUALITY_THRESHOLD     RW   10      [5:0] bases with a lower quality are masked
0x00C       PRUNE_COUNT           RW   2       [7:0] edges with a lower count are pruned
0x010       STATUS                RO   0       [7:0] slot s holds a region, [11:8] partition p is busy, from the
                                               dispatch of a region's header to it until the merge has taken that
                                               region's last result word, [12] the intake is inside a region
0x014       REGIONS_ACCEPTED      RO   0       regions that have taken a read-store slot
0x018       RESULTS_SENT          RO   0       results whose last beat has left
0x01C       RESULTS_FLAGGED       RO   0       results sent with a status other than ok or with the truncated
                                               bit set
0x020       LANES                 RO   LANES   hash lanes per partition
0x100 + 8p  PART_INSERTIONS(p)    RO   0       sum of word 1 over partition p's results (p = 0 to 3)
0x104 + 8p  PART_BUILD_CYCLES(p)  RO   0       sum of word 2 over partition p's results
=========== ===================== ==== ======= =====================================================================

Counters wrap at 2^32 and clear only on a core reset. Partition p owns slots 2p and 2p + 1.

Resets
------

A reset of ``core_clk`` alone sets every register to its reset value and drops every region in flight: the read
store empties, the partitions reset and clear their tables, and a result partly sent is cut without ``tlast``.
The intake then discards beats until a start of region. An APB access whose request reaches the core side while
the core is in reset, or is still pending there when a core reset starts, completes with ``apb_pslverr`` once the
core reset has ended, and has no effect. The APB side cannot see a core reset that begins and ends between two of
its request's transfers, so an access whose request reaches the core only after such a reset is served as usual.
A reset of ``apb_clk`` alone returns the APB slave to idle and changes no register, and a write that it cuts is
applied whole or not at all.

Both reset pins are asynchronous and pass a two-flop synchronizer. Let t0 be the first ``core_clk`` edge that
samples ``core_rst_n`` low and t1 the first that samples it high again. The pulse must span at least three edges.
No transfer completes on either AXI4-Stream port at edges t0 + 3 to t1 + 2, and the intake is ready at edge
t1 + 3. With t0 and t1 defined on ``apb_clk`` and ``apb_rst_n``, the APB slave completes no access at edges
t0 + 3 to t1 + 2 and takes an access that is set up at edge t1 + 3, which then completes after its wait states.

At the partition, ``core_rst_n`` is synchronous. With t0 and t1 defined on it in the same way, no transfer
completes on either partition stream at edges t0 + 1 to t1, and ``base_ready`` is set at edge t1 + 1.

Where requests meet
-------------------

================================================================= ================================================
Case                                                              Outcome
================================================================= ================================================
two new keys for one bucket, granted on consecutive cycles        both are stored
a key issued again while its first insert is in flight            one node, both counted
updates of one edge-count word (one entry or two) on any cycles   every increment counts, saturating at 255
intake write and dispatch read of one read-store SRAM, one cycle  the write goes first, the read a cycle later
register write and a region's first beat in one cycle             either value is used, order free
k written while regions wait in slots                             each region keeps the values of its first beat
APB request reaching the core during a core reset                 ``apb_pslverr``, no effect
results of two partitions ready together                          taken in turn, order free
slot chosen for a region                                          an idle partition's, otherwise free
start of region while a region is open                            the open region closes as truncated
counter read in the cycle it changes                              either value, order free
================================================================= ================================================

Throughput figure
-----------------

The benches print ``FIGURE kmer_rate_permille N`` for their workload, where N is
1000 x insertions / (LANES x build cycles) summed over each partition's results, and the figure is the lowest
over the partitions that built a region. The specification asks for at least 650.

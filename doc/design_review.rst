Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked
concrete cases through it. A second set of cases came later from a reading of the plan and the requirements. Every
finding below was checked against the plan and holds for it, and the plan and the specification now carry each
fix. The last column names the test or run that covers the case; the benches' runs are listed in
``tb/README.rst``.

======= ================================================================ ======== ============================================ ===============================================
Case    Failing case                                                     Severity Fix                                          Test or run
======= ================================================================ ======== ============================================ ===============================================
R1      The kit's SRAM models OR a write into the stored word, and the   high     Own models of all four macros from their LEF  Wrapper test writing zeros over ones for each
        register file's model has wrong ports. A cleared bucket keeps     pins: a write replaces the word, read during   macro type (``tests/macros/run.sh``), which 
        the previous region's keys.                                       write returns the old word.                    fails on the kit's own models
R2      With whole reads per lane and one base a cycle, six of eight      high     One shared k-mer window spreads each beat's    Latency assertion in ``lre_partition`` on every
        k-mers of a beat miss the 11-cycle bound.                                  k-mers over the lanes by position.             k-mer without conflict or probe
R3      The reference read is not marked after the intake, so no source   high     Descriptor with reference position and         Case ``reference``: reference third, none,
        or sink is found, and truncation is lost.                                  truncation; reference sent first; no-          shorter than k, region over a slot, cut
                                                                                   reference status.                              reference
R4      Two new keys in one empty bucket granted a cycle apart: the       high     Whole-bucket image forwarding for compare      Case ``bucket_pair``
        second insert writes the empty slot back and erases the first.             and insert.
R5      k-best paths as single deviations from the best path miss the    high     Recursive deviations after each path's last    Case ``bubbles``: 2 and 3 bubbles give 4 and 8
        path with two variants.                                                    deviation.                                     haplotypes in the model's order
R6      A masked k-mer still costs a lane cycle.                          high     A masked base breaks the shared window, which  Case ``masked``; the workload's rate figure
                                                                                   reloads at full beat rate.
R7      The pattern ``xp`` plus digits keeps x1p5, x2p67, x5p33, x6p67    high     Withdraw every name matching                   Withdrawn-cell count on every netlist, seen to
        and x9p33 cells, which repair and the clock tree can insert.               ``x[0-9]*p[0-9]+``, counted per Vt.            fail on a netlist holding NAND2x1p5
R8      k read at dispatch: a region waiting in a slot is built at a      medium   Settings latched at the region's first beat    Case ``reprogram``
        newly programmed k.                                                        and echoed in the result.
R9      Registered ready with a synchronous reset accepts a beat in the   medium   Port registers cleared from the synchronizer   Reset runs of both benches
        first cycle of reset.                                                      output, a cycle ahead of the logic.
R10     A reset of one domain changes the other's configuration.          medium   Registers in ``core_clk`` behind a handshake   Top bench reset runs with register read-back
                                                                                   bridge; each reset's effect specified.
R11     Two-entry lane-bank queues reach only about 0.64 insertions per  medium   Queues of at least four entries, an insert     Cycle model; ``kmer_rate_permille`` of both
        lane cycle at a bank load of 0.845.                                        write buffer, a cycle model.                   benches
R12     Partition grid with M5 only over macros leaves rows between the  medium   M1 and M2 followpins, M5 over the whole core,  Grid and IR checks of the partition's sign-off
        bank columns without a path to the M6 pins.                                M6 pins, vias M2 to M5 and M5 to M6.           run
S1      A cycle that the source cannot reach (a read starting with 20     high     After the source's walk, walks from every      Case ``cycles`` at both levels; model test
        A's at k = 15, prune 3) is never flagged.                                  unvisited node look for back edges.
S2      Updates of two different counts in one edge-count word on         high     Forward the whole 64-bit count word, matched   Case ``bucket_pair``
        consecutive cycles lose an increment.                                      on the bucket, including a same-cycle write.
S3      After a core reset, the rest of a cut region is accepted as a     medium   Start-of-region bit in ``tuser``; after a      Case ``resets``
        new region with defaults and no truncation flag.                           core reset the intake discards beats until
                                                                                   one carries it.
S4      A short core reset between two ``apb_clk`` edges replays a held   medium   The core side's request synchronizer keeps     Top bench APB reset run
        APB write instead of answering with an error.                              running in reset; a request already high
                                                                                   after reset is answered with an error.
S5      One 256x64 buffer cannot hold eight haplotypes of a legal         medium   The merge stays on one partition until its     Case ``bubbles`` (long region)
        region (19,200 bits), so the merge truncates.                              last word and streams through both buffers
                                                                                   as one FIFO.
======= ================================================================ ======== ============================================ ===============================================

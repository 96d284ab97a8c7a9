The dispatcher's lost beats
===========================

Commit 09b9516, which added the top's units, says that their unit benches passed in Verilator and in four states
but for one open fault: a dispatcher lost a beat about once in 45,000 when an intake write met the reference
boundary. The pending row ``dispatch_lost_beat`` (commit e2f5f93) gives the figure as 2 beats in about 90,000.
We looked for that run and tried to make it happen again.

What the history holds
----------------------

We searched every commit's message and changes for the words lost, lose, beat, dispatch, unit, prefetch,
collision and boundary, every version of ``lre_dispatch.sv``, ``lre_read_store.sv``, ``lre_intake.sv`` and
``lre_top.sv``, the history of the runs and the bench notes, and the repository for unreachable objects. The unit
benches were never committed. No file, deleted file, log or dangling object holds them, so their stimulus, case,
seed and checks are lost. All that is left is the sentence in 09b9516 and the pending row. At 09b9516 the
partition was still an empty module, so the unit run could only have driven the intake, read store, dispatchers
and slices with a stand-in for each partition.

Until the RTL freeze the top's units changed once after 09b9516: commit 55d4347 rewrote the intake and dispatcher
for timing (registered fetch positions, a place stage in the intake, registered descriptor enables), and commit
c091be3 registered each partition's reset in the band. So a bisection could only fall between 0cc5833, the
parent of 55d4347, and 55d4347. Since then the intake appends partial beats inside a read and holds ``tready`` low
while no slot is free (commits a5e5948 and bb429d9, design review findings L1 and L2), and the dispatcher is
unchanged.

Reading the RTL of 09b9516
--------------------------

In the read store of 09b9516 an intake write takes the SRAM and removes the dispatcher's grant in that cycle.
The dispatcher's ``issued`` (request and grant) is the only thing that moves its fetch position, counts a queue
entry and marks a word in flight. A refused read therefore leaves everything as it was and is asked again in the
next cycle. The word is taken from the SRAM only in the cycle after a granted read, and an intake write in that
cycle changes the SRAM's output only after the word is taken. A slot turns complete in the same cycle as its last
write, so the first read of a region comes at least a cycle after it. We found no path by which a write at the
reference boundary drops a word or a group.

The rebuilt bench
-----------------

We wrote a unit bench of ``lre_top`` in which each ``lre_partition`` is a stand-in that takes the base stream with
random ready and checks it beat by beat. The bench sends random regions on the read intake: 1 to 32 reads of mixed
length, or many reads of one to three groups, or long reads up to a full slot and past it (truncated), with the
reference first, in the middle, last or absent, masked bases, random input gaps, and regions cut by the next
start of region. It works out each region's header and code beats from the interface specification and reports
a beat that is missing (the next one to eight beats match), wrong, extra or short at ``tlast``. It counts the
reads that the read store refuses, and those refused at a boundary word (the last word of the reference or of
the reads before it). With ``+force=N`` it also refuses the read at N% of the boundary words for one to three
cycles, by forcing the grant low, so that the boundary meets a refusal at every offset.

The bench was built against the RTL of each commit below, not committed, and not added to ``tb/``. Each sweep runs
about 92,000 checked beats a seed, with ready between 20% and 99% and gaps from 0% to 39% drawn from the seed. To
see that it finds a lost beat, a scratch copy of the 09b9516 dispatcher was changed to step over one group when a
read is refused. Every one of its runs failed::

    LOSTBEAT LOST lostbeat_tb.dut.u_part3.unnamedblk1 cycle 1165: tag 3 lost 1 beat(s) at beat 431 of 473, expected 001052332 got 032603232
    LOSTBEAT seed 1 mode 3 gap 13 ready 57: 507 regions, 43270 beats in, 92497 beats checked, 2718 lost, 0 wrong, 505 collisions, 26 at a boundary, 77569 cycles, 0 forced

Runs
----

===============  ============  ============  ======  ============  =============  ===============  ====
Commit           Simulator     Seeds         Forced  Beats         Refused reads  At a boundary    Lost
===============  ============  ============  ======  ============  =============  ===============  ====
09b9516          Verilator     1 to 400      0%      36,792,372    157,876        8,062            0
09b9516          Verilator     401 to 800    50%     36,784,879    326,654        174,061          0
09b9516          Verilator,    801 to 1000   50%     18,393,780    163,685        87,032           0
                 random start
09b9516          four-state    1 to 200      50%     18,357,774    161,914        85,626           0
0cc5833          Verilator     1 to 800      0, 50%  73,577,251    484,530        182,123          0
0efa365          Verilator     1 to 400      0%      36,782,765    163,009        8,956            0
0efa365          Verilator     401 to 800    50%     36,752,212    330,486        174,336          0
0efa365          four-state    1 to 100      50%     9,188,637     81,121         43,034           0
2c3c298          Verilator     1 to 400      0%      36,780,214    162,915        8,956            0
2c3c298          Verilator     401 to 800    50%     36,721,228    325,877        171,535          0
seeded fault     Verilator     1 to 20       0%      1,841,968     8,120          396              42,520
===============  ============  ============  ======  ============  =============  ===============  ====

No beat was lost or wrong in 110 million beats at 09b9516, in 83 million at 0efa365 (the freeze with the cases
after it) or in 74 million at 2c3c298, which has the new intake. The runs at
0cc5833 gave the same figures as 09b9516 seed for seed, as they should, since the units are the same and the
stand-in partitions see no band reset. The random start is Verilator's ``--x-initial unique`` with
``+verilator+rand+reset+2``. Both simulators gave the same figures for the same seed (seeds 1 to 8 at 09b9516,
forced at 50%, compared line for line).

Diagnosis
---------

The fault was not reproduced, so no commit can be named as the one that ended it, and no cause was found in the
RTL of 09b9516 or of today. Today's dispatcher keeps the same rule (a refused read moves nothing, since the
position steps only on the registered ``issued``), and the runs above found nothing in it either. We can't
rule out that the cause is still there, because we don't know what it was. Nor can we rule out that the lost
unit bench was itself at fault.

What was not recovered or run
-----------------------------

- The unit bench, its case, its seed and its checks. The bench above is a reconstruction from the two sentences
  in the history.
- Core and APB resets in mid-traffic, register writes while regions wait, APB traffic and scan were not driven.
- Partial beats inside a read were not sent, because the intake of 09b9516 and 0efa365 rounds every beat up to a
  whole group of eight codes (finding L1), which adds codes rather than losing beats.
- The real partitions were not used, so their ready pattern was replaced by random ready.
- The dispatcher assertions and port probes that the top bench gained at commit 0bb354a were not bound into this
  bench. It checks the same beats at the stand-in partitions' ports.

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

A proof of the read store, the dispatcher and the slices
--------------------------------------------------------

Since the bench could not make the fault happen, we proved instead that these units cannot lose a beat.
``tests/proofs/dispatch_beats.py`` runs sby on one dispatcher with its bank of the read store, and on the band's
register slices. It takes the checkout to prove with ``--rtl``, so the same proof ran on the RTL of older
commits from a separate worktree. The claims are:

- Every group of a complete region leaves the dispatcher exactly once and in order: the header, then the
  reference, then the groups before it, then those after it up to the region's end, with ``base_last`` on the last
  beat and on nothing else. A region without a whole reference is its header alone.
- Every granted read fetches the next word of that order, a word is read only from a complete slot, a slot is
  released only while complete, and a beat offered is held until it is taken.
- With a region owed, ``base_ready`` high and no intake write to the bank for five cycles in a row, a beat is
  taken.
- One to four slices pass every beat on once, in order and held until taken, and with the sink ready a waiting
  beat comes out within the number of slices plus two cycles.

The claims hold for any timing of slot completions, for an intake write to the bank in any cycle (so for any
pattern of refused reads at any word, the reference's boundaries included) and for any ``base_ready``. Together
they reach the partition's base port, because the dispatcher's output keeps to the stream rule that the slice
proof assumes of its source.

How it was proved
~~~~~~~~~~~~~~~~~

The dispatcher runs with the kit's clock gate, modelled as a latch and an AND gate as in the search's mutant
proofs, under sby's ``multiclock`` with the clock rising or falling at every step. All registers start at any
value, and the reset is held for the first three edges. A shadow model follows the region order word by word. It
checks each granted read and keeps a queue of the words read, and each beat taken is checked against the head of
that queue. The property alone was not inductive, and PDR on ABC had not finished on it after ten minutes or more,
with or without a first set of the lemmas below, when we stopped it. So we wrote lemmas on the dispatcher's
registers (54 for the current dispatcher, 48 for that of 09b9516, whose fetch position sits in other registers).
Each lemma ties a part of the dispatcher's state to the shadow model, such as each prefetch entry to its queue
entry, or the fetch position to the next expected word. They are asserted together with the claims, never assumed,
and we found them by reading each counterexample to induction. With them, k-induction on Yices proves everything at
a depth of 16 steps (eight cycles), so the result holds for all time. The slices get the same treatment with their
own lemmas at a depth of 20 cycles.

The abstraction
~~~~~~~~~~~~~~~

- The SRAM returns a word that is a function of its address, and writes don't change it. Each group holds its
  slot, word and group number (and bit 31, so that a register never loaded can't pass for group 0). The dispatcher
  never looks at the data it reads, so one such function stands for any contents that stay put while a slot is
  read. The proof therefore rests on the intake writing a slot's words only before the slot turns complete (the
  last one at the latest in that cycle) and not again until the slot is released. We read this in the intake of
  09b9516 and of today, where the closing write and the slot's move to complete come from the same edge, but we
  did not prove it.
- The intake is replaced by free descriptors and free writes. A descriptor with a whole reference has reference
  start < reference end <= region end <= 1024 groups, a descriptor holds while its slot is complete, and the two
  slots of a partition turn complete in turn, as the intake's fill pointer gives them. These rules were not proved
  against the intake either. Which codes the intake packs into which group is outside the proof.
- A slot doesn't turn complete again until the last beat of its previous region has been taken. The real intake
  may refill the slot while that beat still waits in the output register. The dispatcher then looks only at the
  other slot, and its clock runs because ``base_valid`` is set, so we left that case out.
- The core reset acts once, at the start. Resets in mid-traffic and scan are not covered, and ``scan_en`` is 0.
- One dispatcher with bank 0 is proved. The other three are copies with banks of their own, and a write to another
  bank never refuses bank 0.
- In the slice proof each beat carries its sequence number in every bit lane. The slices don't look at the data,
  so this stands for any data. Slices after the first leave reset one edge after the core, as in ``lre_top``.

Runs
~~~~

The dispatcher was changed only at 09b9516 and 55d4347, the read store only at 09b9516, and the slice only at
09b9516 and 55d4347. So the four commits below cover every version of these units. The script was that of
commit 1106b1d, and each run used four threads. The time is the whole run's, most of it the dispatcher's proof.

=========  ============  ======  ======  ============  =============  ===========  ====
RTL of     Dispatcher    Proof   Cover   Seeded fault  Slices 1 to 4  Slice fault  Time
=========  ============  ======  ======  ============  =============  ===========  ====
3efe564    current       passed  passed  failed        passed         failed       13 s
55d4347    current       passed  passed  failed        passed         failed       14 s
0cc5833    of 09b9516    passed  passed  failed        passed         failed       15 s
09b9516    of 09b9516    passed  passed  failed        passed         failed       15 s
=========  ============  ======  ======  ============  =============  ===========  ====

The cover run reaches three cases within 40 steps, each with the region's last beat taken and no fault: a read
of the reference's last word refused by an intake write, a region with groups both before and after its
reference, and a region without a reference. So the assumptions leave these cases open, and the proof is not
empty.

The seeded fault is the one of the rebuilt bench above. A refused read steps the fetch position over one group,
in the current dispatcher's position registers and in the fetch registers of 09b9516. A bounded run of 40 steps
without the lemmas fails on it in about 5 s in both. In the current RTL the trace starts a reference at group 551, the last group of
word 68. The first read of that word is refused by an intake write, so the position moves to group 552, and the
first code beat after the header carries group 552 where 551 was due::

    PASS  dispatcher, seeded fault: sby FAIL in 5 s, edge 11: beat 0x80000228 (slot 0, group 552) taken where 0x80000227 (group 551) was due

At 09b9516 the trace is the same case with a one-group reference at group 158. The slices' seeded fault drops a
beat waiting in the skid register, and it fails too.

Diagnosis after the proof
~~~~~~~~~~~~~~~~~~~~~~~~~

The read store, the dispatchers and the slices of 09b9516 cannot lose, repeat or reorder a beat under this
abstraction, whatever the timing of intake writes at the reference boundary. The same holds at 0cc5833, at
55d4347 and today. There is no counterexample, so there was nothing to bisect, and no commit can be named as the
fix. The cause of the early unit run's lost beats, if it was in the RTL, lay outside these units: in the intake's
writes and descriptors (the assumptions above, which were not proved), in what the intake packed into the words,
or in the unit bench itself, whose partition stand-ins, case and checks are lost. The pending row stays open with
this result.

The proof leaves out the intake's own correctness, resets in mid-traffic, scan, the partitions, and the SRAM's
own behaviour beyond a read returning the word at its address a cycle later.

The intake's side of the proof
------------------------------

The proof above takes the intake's behaviour as given. ``tests/proofs/intake_slots.py`` proves it on the real
``lre_intake`` with sby, for any input on the read port and settings, any ``partition_busy``, and any release of
a complete slot at any time, which is what the dispatcher proof shows of each dispatcher. The claims are:

- A slot is written up to the cycle in which it turns complete, and not while it stays complete.
- A complete slot with a whole reference has reference start < reference end <= region end <= 1024 groups.
- A complete slot's descriptor stays as it was when the slot turned complete.
- A complete slot stays complete until it is released.
- The two slots of a partition turn complete in turn, slot 0 first.

The intake runs with the kit's clock gate modelled as before. 21 lemmas on the intake's registers tie the slot
states to the pack, place and choice stages (up to 21, fewer for 09b9516) (for example, a slot is filling exactly while the pack stage holds it
or its close is being written, and a fresh choice always names a free slot). They are asserted with the claims,
and k-induction on Yices proves everything at a depth of 12 steps. Each claim also runs alone, without the lemmas,
against a seeded fault of its own, and a bounded run of 40 steps fails on each: the closing write repeats while
the slot is complete, the reference end is written one group late, the closing write rewrites the descriptor, the
fill pointer doesn't move at an open, and a release frees another partition's slot. The cover run reaches a
region with groups before and after its reference, a closing write in the cycle in which its slot turns complete,
and a region in a partition's slot 1.

The intake changed at 55d4347, a5e5948 and bb429d9, so the four versions below cover every commit from 09b9516 to
today. The lemmas come in three forms, for the intake without a place stage (09b9516), with the place stage
(55d4347) and with the slot's room register (a5e5948 on). Each run used four threads and the scripts of commit
d6c4b77. The time is the proof's alone, and every other job took under 20 s.

=========  ======  ==========  ======  =============
RTL of     Proof   Proof time  Cover   Seeded faults
=========  ======  ==========  ======  =============
09b9516    passed  16 s        passed  5 of 5 failed
55d4347    passed  10 s        passed  5 of 5 failed
a5e5948    passed  9 s         passed  5 of 5 failed
today      passed  11 s        passed  5 of 5 failed
=========  ======  ==========  ======  =============

The runs of 09b9516 also stand for c091be3 and 0cc5833, and those of today for bb429d9 and e773db5, whose intake
is the same file. So no claim fails at any commit, and there was nothing to bisect. Together with the dispatcher
proof, the top's RTL of each of these commits cannot lose, repeat or reorder a beat between the read port's
writes to the read store and a partition's base port, with two exceptions below.

A slot refilled while its last beat waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher proof also assumes that a slot doesn't turn complete again until the last beat of its previous
region has been taken. The intake doesn't keep to that. A dispatcher releases its slot when the last beat is loaded
into the output register, and with ``base_ready`` low the beat can wait there while the intake opens, fills and
closes a new region in the slot. We did not draw that case on the real intake, but nothing in its slot logic
looks at the dispatcher's output.

``dispatch_beats.py --refill`` lets this happen in the dispatcher harness. The dispatcher then sees descriptors
that are held only while a slot is complete, as the intake drives them, and the shadow model keeps each region's
own descriptor until its last beat is taken. A further check fails if the refilled region is released before the
region ahead of it has gone. The cover run reaches a refill with the region ahead taken whole (step 15) and the
refilled region's code beats after it (step 21), and the dispatcher's seeded fault fails at step 15. The lemmas
were not extended to this case, and the bounded run without them, at 48 steps and then at 32 (16 cycles), had
not finished when it was stopped. So the refill case is neither proved nor refuted, and it stays
out of ``make proofs``.

What is still open
~~~~~~~~~~~~~~~~~~

The cause of the early run's lost beats is still unknown, and no commit can be named as its fix. Besides the
refill case, the proofs leave out which codes the intake packs into which word, the SRAM's own behaviour, resets in
mid-traffic, scan and the partitions. The two proofs assume each other's outputs (the intake's slots and
descriptors, the dispatchers' releases), which is sound because each claim at a cycle depends on the other side
only through registers of earlier cycles.

The refill case
---------------

A dispatcher releases its slot when the region's last beat is loaded into its output register. With
``base_ready`` low the beat waits there, and the intake may open, fill and close a new region in the slot. By then
the dispatcher has turned to its other slot, which must hold the next region, because a partition's slots are
filled in turn. We first tried to make this case lose a beat in simulation, and then proved it.

The unit bench
~~~~~~~~~~~~~~

``tests/units/lre_refill_tb.sv`` holds the real ``lre_intake``, ``lre_read_store`` and four ``lre_dispatch``, with
the simulation models of the kit's clock gate and SRAM. Each partition is a stand-in, either at the dispatcher's
output or behind p + 1 ``lre_stream_slice`` as in ``lre_top``. The bench sends random regions on the read port.
Most have one to six reads of up to 100 bases, 10% have 4 to 20 reads of up to 300 bases, and 2% have 14 to 23
reads of 300 to 700 bases, which often run past a full slot. The reference is anywhere or absent, and there are
partial beats inside reads, set ``tkeep`` bits past the first clear one, beats dropped for a clear ``tkeep[0]``,
beats outside a region, and regions cut by the next start. k, the prune count, the quality threshold and
``partition_busy`` change at random times. A model of the read port, written from the interface specification,
works out each region's header and code beats from the beats accepted. The bench reads which slot each region
opens in from the intake, since that choice is free, and each stand-in checks every beat against its partition's
regions in order. A beat that is missing, wrong, extra or repeated fails the run.

Ready at the stand-ins is high in 20% to 99% of cycles and the input has gaps before 0% to 39% of the beats, both
drawn from the seed. When a dispatcher releases a slot with its last beat still in the output register, the
stand-in holds ready low for a time drawn from 20 to about 1,100 cycles, with a chance of 10% to 69% per release.
The bench counts a wait when the release comes with the beat not yet taken, and a refill when the released slot
turns complete again before the beat is taken. It also counts the refills that came after the intake had opened
and closed a region in the other slot during the same wait, and the regions opened in a waiting slot whose beats
were all checked. ``tests/units/refill.py`` builds the bench and runs the seeds, four at a time.

The dispatcher changed at 55d4347 and the intake at 55d4347, a5e5948 and bb429d9, so the four versions below
cover every commit from 09b9516 to today (f6d654e, whose units are those of bb429d9). The intake before a5e5948
pads every beat to whole groups (finding L1), and fails the bench on the first partial beat inside a read with
zero codes where the bases were due, so those two ran with whole beats inside reads.

=========  ===============  =====  ==========  =========  =======  =============  =========  =======  ====
RTL of     Stand-ins        Seeds  Beats       Waits      Refills  After a fill   Refilled   Refused  Lost
                                                                   of the other   regions    reads
                                                                   slot           checked
=========  ===============  =====  ==========  =========  =======  =============  =========  =======  ====
today      at dispatcher    1000   100808294   1239482    697897   94172          765265     243879   0
today      behind slices    1000   100893160   660944     172242   43029          213690     258120   0
a5e5948    at dispatcher    400    40249012    493808     277252   36296          313598     99193    0
a5e5948    behind slices    400    40324924    263796     68298    15709          93868      105038   0
55d4347    at dispatcher    400    40514028    492049     287416   33130          324079     110941   0
55d4347    behind slices    400    40387906    265276     71838    15793          99555      121179   0
09b9516    at dispatcher    400    40432074    493014     290987   31120          346321     78998    0
09b9516    behind slices    400    40398415    277453     76235    14878          126658     79836    0
=========  ===============  =====  ==========  =========  =======  =============  =========  =======  ====

Each seed sends 2,000 regions, of which about 15% are header only, 5% are cut and 1.4% run past a full slot. No
beat was lost, wrong or repeated in 444 million beats and 1.9 million refills. Each build used four threads and
each run one, four at a time. The 1,000 seeds of today took 101 s at the dispatcher and 100 s behind the slices,
builds included, and 400 seeds about 30 to 40 s.

Three seeded faults in a copy of the dispatcher failed every one of their seeds (50 each today, 20 at each older
commit): a refused read steps over one group, the slot is released when the header is sent rather than at the
last beat, and the clock gate's enable leaves out ``base_valid``. For example::

    BENCH FAIL cycle 1681: partition 3: region 37 (tag 37) beat 17 of 20: got 062667173, expected 051577420, in a refilled slot
    BENCH FAIL cycle 1105: partition 1: region 22 (tag 22) beat 283 of 326: got 016122502, expected 016640476
    BENCH FAIL cycle 65: partition 3: beat 100452f02 with no region owed

``make ci`` runs seeds 1 to 40 of both clean builds and 10 seeds of each fault, in 40 to 50 s.

The proof
~~~~~~~~~

With ``--refill`` and the old lemmas, k-induction failed in the base case at step 15 on lemma 10 (the fill order
against the pending regions) and lemma 11 (the slot in turn is not complete while its last beat shows). Both
are false whenever a slot is refilled, and the trace was a plain refill, with the dispatcher loading the region in
its other slot. Lemmas 10 and 11 now allow a refilled slot, and six lemmas were added for the refill case:

- Only the slot in turn at the output can be refilled.
- A refilled slot's last beat is in the output register, both slots are complete and pending, the dispatcher is
  not streaming, and it releases no slot.
- In each complete slot that is not refilled, the shadow model's descriptor equals the one that the dispatcher
  sees (one lemma a slot).
- The dispatcher's descriptors keep the range rule of the intake (one lemma a slot).

The same block went into the lemmas of the 09b9516 dispatcher. With them k-induction on Yices proves the
refill harness at a depth of 16 steps, as for the harness without refills, whose proof is unchanged. The cover
run still reaches a refill with the region ahead taken whole (step 15) and the refilled region's code beats after
it (step 21). Two seeded faults run on the refill harness without the lemmas as bounded runs of 32 steps, and both
fail: the refused read that steps over a group (a read of the wrong word) and the release at the header (a read of
a slot that is no longer complete). The refill proof, its cover and both faults are now in the script's normal run,
and so in ``make proofs`` and CI.

=========  ============  ============  ===========  ======  =============  ==========
RTL of     Dispatcher    Refill proof  Proof time   Cover   Seeded faults  Whole run
=========  ============  ============  ===========  ======  =============  ==========
today      current       passed        13 s         passed  2 of 2 failed  21 s
55d4347    current       passed        12 s         passed  2 of 2 failed  21 s
0cc5833    of 09b9516    passed        13 s         passed  2 of 2 failed  21 s
09b9516    of 09b9516    passed        13 s         passed  2 of 2 failed  21 s
=========  ============  ============  ===========  ======  =============  ==========

These runs used ``--jobs 2``, so at most four solver processes, since each proof runs its base case and its
induction step side by side. The whole run covers every claim of the script, the slices included, and every claim
of the earlier table still holds at these commits.

Diagnosis after the refill case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot refilled while its last beat waits cannot lose, repeat or reorder a beat. Under the abstraction above,
and with the intake's side proved, the top's units of every commit from 09b9516 to today deliver every region
from the read port's writes to a partition's base port once and in order, for any timing of ``base_ready`` and of
intake writes. The simulation agrees on the real units with the real SRAM models and checks the codes as well. So
the cause of the early run's lost beats is still not named, and no commit can be named as its fix. What is left
outside the proofs and these runs is resets in mid-traffic, scan, the real partitions, register writes over APB
(the bench drives the settings directly) and the early bench itself. The bench was not run in four states, and
``make proofs`` was not run whole, because its other two scripts are unchanged.

Run time of the top bench
=========================

The top bench's ten runs took 58 s in the whole sign-off at commit cb4cda9, against the 40 s that sign-off
advises. Since the RTL is frozen, we looked for cycles that the bench's own structure spends, and made three
attempts from what we found, on a branch of commit f48a4dc. The core cycles of whole runs are those of sign-off's bench check (``--only
lock,design,bench``). The other cycle figures come from a scratch copy of the bench, which runs the same cycles.

Where the cycles go
-------------------

The scratch copy, which was not committed, printed each partition's phase changes and every result that the
merge took from a partition. The merge takes each result whole from one partition, and the partition walks its
haplotype paths while it sends them, at about seven core cycles a base (8.6 for the 1,050-base haplotypes of the
bubbles case). The other partitions meanwhile hold their finished results and wait. At commit f48a4dc the merge
was taking a result in 365,745 of the 538,576 core cycles of the ten runs.

=============  ============  ===================  =========================
Run            Core cycles   Merge taking result  First result taken from
=============  ============  ===================  =========================
workload       206,175       184,274              19,900
bubbles        128,623       115,105              8,998
bucket_pair    15,945        7,032                7,564
reference      25,243        11,620               690
reprogram      35,175        17,603               11,082
cycles         9,542         1,110                4,708
masked         35,439        15,520               12,805
table_full     25,968        5,967                9,745
resets         29,014        5,685                6,924
registers      27,452        1,829                15,932
=============  ============  ===================  =========================

The merge's input never waited for its output in any run, so the result backpressure of 20% to 69% stretches
nothing. Wall times on the busy machine are a poor measure here: the same commit f48a4dc gave 74.8 s and
50.2 s in two runs of the check. We therefore counted the simulator's instructions (cachegrind on sign-off's own
build of the bench). Every core cycle costs 170,000 to 200,000 instructions, the mostly idle registers run at the
low end, so a cycle saved anywhere in a run saves about as much as any other. The ten runs came to 103.1 billion
instructions.

Attempts
--------

**Six cases in one run.** bucket_pair, reference, reprogram, cycles, masked and table_full each begin with their
own register writes and end their last region, and hold no waits or resets. A version of the bench took several cases in
one ``+test=`` and moved each case's tags past those of the cases before it. In one run the six cases' builds
and searches overlap, and they take 95,370 core cycles and 19.0 billion instructions against 147,312 and 27.3
billion in six runs. The order puts table_full first, whose table-full build and 16,800-cycle search are the
longest chain. The order of the run table in the bench notes gave 108,107 cycles.

**The resets case ahead of them.** The resets run ends with two regions in two partitions, so the six cases could
start in the others. It gave 118,957 or 125,957 cycles with two orders of the six, against 124,384 in two runs,
so the gain depends on the order and the seed, and the resets run stays on its own.

**The wait at the end of a run.** Each run waited a fixed 300 cycles after ``STATUS`` read idle and then read the
counters. Reading the counters first and checking for a result still on its way after them gives a longer window
for the same check, and saves 300 cycles a run.

Result
------

========================================  ============  ==============  ==========================
Figure                                    f48a4dc       attempts 1, 3   Note
========================================  ============  ==============  ==========================
runs                                      10            5
core cycles of all runs                   538,576       485,128
instructions (billion)                    103.1         94.5            cachegrind
wall time of all runs (s)                 50.2, 74.8    57.0            sign-off, busy machine
========================================  ============  ==============  ==========================

Scaled by instructions, the 58 s of cb4cda9 would become about 53 s, an estimate, which is still over the aim.
The function checks with coverage and mutants passed on that branch, with the same coverage (99.6% of lines and
98.7% of branches) and the same mutant kills (29 of 30, 19 of 20 in control logic).

Neither attempt went into the bench. The combined run gives the six cases one seed in place of their own, so
each case's gaps and backpressure change, and it was made before the bench gained the port probes, which compare
every partition's beats with the case's own ``part_beats.hex``, and the build-cycle check, which compares word 2
of each result with the cycle model. In the combined run a region's build cycles depend on the case before it
(table_full region 1 took 9,202 or 9,224 cycles with two orders), so both checks would need reworking for a gain
that does not reach the aim. The end wait saves 0.06% of the cycles.

What remains is bound by the RTL. The merge takes results in about 365,000 of the 485,000 cycles, which alone is
about 39 s at the 9,300 cycles a second of the run at cb4cda9, and each run needs its first build and search
before the merge has anything to take. The bubbles run holds the merge for 71,900 cycles on one result.
Reordering its regions would save at most the 3,200 cycles in which its merge is idle, and the workload's first
result could come about 2,300 cycles earlier with another order, which would also move its throughput figure.
Neither was done. ``signoff/pending`` keeps ``bench_seconds_top`` open.

The unchanged bench took 29.8 to 39.5 s in later runs, and the row was closed then (run record "Sign-off of both
levels from a clean checkout at f6d654e").

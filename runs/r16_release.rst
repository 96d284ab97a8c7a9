Release runs at 587992f
=======================

Commit 587992f closed the last rows of ``signoff/pending`` that sign-off's checks could judge. The one row left,
``dispatch_lost_beat``, is the project's own. So sign-off's release run, which allows no open item under the
design's own keys, was run at both levels on the build of ``make signoff`` from the clean checkout of f6d654e
(``r15``), after that checkout was brought to 587992f. The commits between change only tests, proofs, the CI script,
the Makefile's CI and proof targets, the pending list and documents, so the build is the one that a clean checkout
of 587992f makes. Both levels gave SIGNOFF PASS with the release bars, the partition in 29 minutes at ``-j 8``, the
top in 61 minutes at ``-j 6``::

    PASS  drc          3 of 3 items passed, 1615 s
            note: the deck ran on 88 of the die's 440 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1812 s
            note: survivor 93 (control): rtl/part/lre_search.sv:184: u_search.start stuck at 1 ...
            note: survivor 111 (control): rtl/part/lre_search.sv:342: bit 0 of a constant inverted ...
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lre_partition: 30 passed; not applicable: lock, frozen, antenna, levels

    PASS  mutants      2 of 2 items passed, 1291 s
            note: survivor 99 (control): rtl/part/lre_node_bank.sv:485: ... stuck at 1 ...
    PASS  drc          3 of 3 items passed, 3611 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 77 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lre_top: 31 passed; not applicable: lock, frozen, antenna

Every figure equals that of ``r15`` and ``runs/signoff.csv`` (setup +24.0 and +16.9 ps at SS, hold +8.9 and +13.7
ps at FF, IR drop 0.97% and 1.47%, both estimates). The top bench's ten runs took 29.5 s and the partition's 11.4 s.
Both reports mark the run as a release run. The lock check had nothing to compare in the clone, as in ``r15``, and
``signoff lock`` in the project's checkout passed on the same limits files.

CI passed on a clean clone of 587992f in 36 minutes (``.ci/run``, empty home folder), with the top bench at 31.2 s
and the partition bench at 12.5 s, the proofs of ``make proofs`` (the refill case and top mutant 99 included) and
the refill unit bench.

A ``make signoff SIGNOFF_JOBS=6`` from a clean clone of 587992f itself was started beside these runs. It rebuilt
both levels to the same routed DEFs (sha256 1434d657 top, 44f87e30 partition), passed the project's checks, and
gave SIGNOFF PASS at the partition. The top's sign-off had reached its mutant check when this record was written,
and its result is not part of it.

A later ``make signoff`` from a clean checkout of b85641e, with the lock beside it, gave SIGNOFF PASS at both levels
in 1 h 47 min, on the release's DEFs and with the figures of ``runs/signoff.csv`` (setup +24.0 and +16.9 ps, hold
+8.9 and +13.7 ps, power 114.74 and 508.72 mW). The top's DRC ran on the default 467 of 2,332 windows::

    SIGNOFF PASS lre_partition: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS lre_top: 32 passed; not applicable: frozen, antenna

The commits from 587992f to b85641e change only documents, so this run answers for release 1.0 itself.

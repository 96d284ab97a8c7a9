Release notes
=============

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

Release 1.3: the APB bridge's response across a core reset
===========================================================

Release 1.3 is a functional ECO on the top of release 1.2. The partition is release 1.2's early-drop partition
unchanged. The change travels as ``eco/bridge_reset.patch``, which make applies after the early-drop patch to a
copy of the tree in ``build/eco/bridge_reset/tree``, and a scripted stage (``flow/lre_top/bridge_reset.tcl``) makes
it on release 1.1's routed top, which is release 1.2's.

The fault
---------

The bridge's APB side loads ``apb_prdata`` and ``apb_pslverr`` from the core side's ``response_data`` and
``response_error`` at the ``apb_clk`` edge after its two-flop synchronizer shows the acknowledge. In release 1.2 a
core reset cleared the acknowledge and the response and set the error at whatever ``core_clk`` edge it reached
the bridge. When that edge fell in the setup and hold window of the APB side's capture, a read that the core had
served completed with a mix of its value and zero, and with ``apb_pslverr`` at either value. No simulation of the
top shows it, because a simulator never samples inside a setup window.

A unit bench of the bridge (``tests/units/bridge_reset.py``, with ``lre_regs`` as the core side) sweeps a core
reset of 1 to 50 edges over every ``core_clk`` offset of a read and of a write, at four phases between the clocks,
and an APB reset over every ``apb_clk`` offset, 6,137 points. A checker bound into the bridge judges every capture
of the response against any change of it in the ``apb_clk`` period before, and the bench checks each outcome
against the interface specification. On release 1.2's bridge (``make bridge-reset-release-1-2``)::

    BENCH FAIL 1977 of 6137 points failed, 2419 outcome failures, 1013 check failures
    BRIDGE CHECK MARGIN 0.0008 ns at least from a response change to the capture after it

The smallest margin is the fault itself: a response change 0.8 ps ahead of the edge that takes it.

Two mends that did not hold
---------------------------

The first mend kept the response out of the reset, wrote the error response in the branch that answers a stale
request, and let the acknowledge fall in a reset only once the request had. The response then changed only as
the acknowledge rose, and the unit bench passed. The top bench's register run failed on it, in the four-state
run of the patched copy (``make bridge-reset-fourstate``)::

    BENCH FAIL: APB write pending across a short core reset ends without pslverr (core cycle 62543, 54413000)

The bench starts a write and a three-edge core reset at once, and the core side answers the write one cycle
before the reset reaches the bridge. The bench requires ``apb_pslverr``, and a mend that keeps every answer
completes the write without it.

Keeping the response out of the reset while the reset still clears the acknowledge passes the register run,
because the stale-request branch raises the acknowledge again with the error response before the APB side takes
the first one. After a longer reset that second rise comes later, and it can land on the capture of the first.
The unit bench catches it::

    BENCH FAIL 1085 of 6137 points failed, 1075 outcome failures, 720 check failures
    BRIDGE CHECK MARGIN 0.0021 ns at least from a response change to the capture after it

The mend
--------

A core reset keeps the acknowledge high until the request falls, and it withdraws an answer, setting the error
and clearing the data, only in the answer's first seven ``core_clk`` cycles. Three new flops count those cycles.
The APB side takes a response two ``apb_clk`` periods after the acknowledge rises at the earliest, and the window
ends about 6 ns after the rise, so the response never changes while the APB side may take it. With t0 the first
edge that samples ``core_rst_n`` low, an answer given at edge t0 - 5 or earlier stands, an answer given at edges
t0 - 4 to t0 + 2 is withdrawn, and an access that the core has not answered by t0 + 2 completes with an error
once the reset has ended, as before. The register run needs a window of at least two cycles: with one it fails
as above, with two and more it passes. Seven leaves the APB side 13 ns of the 20 ns.

On the mended bridge (``make bridge-reset-unit``) the unit bench passes, with the rules checked at their exact
edges (an answer at t0 - 7 on the bridge's own reset port stands, at t0 - 6 it is withdrawn)::

    BENCH PASS 6137 points
    BRIDGE CHECK MARGIN 19.5746 ns at least from a response change to the capture after it
    BRIDGE CHECK COUNTS 18328 captures judged, 16041 response changes seen, 15337 held changes judged, 0 failures
    PASS  seeded fault (acknowledge cleared in reset) is caught

The other direction holds in all three bridges. A reset of ``apb_clk`` alone leaves the held address and data
alone, and the core side stops taking them within three ``core_clk`` cycles of the request's fall, a full
``apb_clk`` period before the APB side can load a new access. The checker judged 15,337 changes of the held
fields and found none while the core side could take them.

The ECO stage
-------------

``make bridge-reset-top`` opens release 1.1's routed top with the early-drop partition's views and finds the
registers by their synthesis names. It cuts the D pins of the 32 response bits, the error and the acknowledge
from their old next-state logic and puts 95 cells between them and the registers:

- per response bit, ``OAI21(running or withdraw, QN, NAND2(old, not stale answer))``, in four groups by place,
  each with its own copy of the running reset, of the stale answer's complement and of the OR with the withdrawal;
- for the error, the same with the stale answer ORed in, and the withdrawal ORed after it;
- for the acknowledge, ``old OR (in reset AND acknowledge AND request)``;
- three ``SDFHx2`` flops for the answer's age, with a three-bit saturating count of eight gates, on the clock
  leaf and scan enable of the error flop, and stitched into chain 2 right after it. The stage writes the top's
  chain order again with them, which the scan description, the scan shift run and the chain check read.

Each new cell took the place of fill next to its pins, 272 fill cells in all, and the start cells stayed locked.
169 nets were routed again, with no router violation and no antenna violation. Nothing fell below the ECO's
margins, so no cell was resized. On sign-off's parasitics, before and after:

===========  ======================  ======================  ===========================
Corner       Setup, touched (ps)     Hold, touched (ps)      Whole top, setup / hold (ps)
===========  ======================  ======================  ===========================
func SS      +287.7 -> +71.3         +93.3 -> +72.3          +11.2 / +42.4, unchanged
func FF      +574.9 -> +471.9        +42.3 -> +33.4          +239.9 / +1.3, unchanged
===========  ======================  ======================  ===========================

The stage's netlist is equivalent to the patched RTL's synthesis (``make bridge-reset-equiv``), and the same
seeded fault as in release 1.1's check ends not equivalent. ``make bridge-reset-checks`` passed: no withdrawn cell
and no SLVT cell in the netlists and the DEF (33,801 cells, LVT 0.9%), the floorplan, pins and 9 chains of 61 to
936 flops, the routed-level check in both modes, and the scan shift through every chain with the early-drop
partition's netlist. The top's abstract equals release 1.1's byte for byte, and its timing views changed only
where their arcs pass the new cells.

CI and the clean checkout
-------------------------

CI (``.ci/run``) at 46c02ec stopped when two of its steps, the early-drop checks and the bridge-reset top step,
rewrote the early-drop stage's stamp at once::

    mv: cannot stat 'build/eco/early_drop/lre_partition/early_drop.sha256.next': No such file or directory

Each make now writes its own next copy of a stamp (d7e8ca4). CI at d7e8ca4 stopped on the early run of the top,
which was given the stage's database::

    error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

Sign-off's tools can't read the layout tool's database, so the early run takes the stage's DEF (71322f6), where it
gives SIGNOFF PARTIAL with placement, sdc, exceptions and constrained passed in 5 min. CI passed at 71322f6 in
21 min 5 s.

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 46c02ec built everything, and the partition's
early-drop configuration then failed one check::

    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/eco/early_drop/views/lre_top/lre_top*

That configuration compared release 1.2's committed top views, which only release 1.2's top step built. It now
compares release 1.3's (cd7909f). The other 30 checks of that run passed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of cd7909f built release 1.1, applied both ECOs,
passed the project's checks and gave SIGNOFF PASS at both levels in 1 h 49 min, and commit 0309cfc holds the
figures::

    SIGNOFF PASS lre_partition_early_drop: 31 passed; not applicable: antenna, levels, record
    PASS  frozen       7 of 7 items passed, 175 s
            note: clock_tree: frozen.except allows 3 changes
    PASS  drc          3 of 3 items passed, 3176 s
            note: the deck ran on 467 of the die's 2332 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_removed = 0, with no bound
            note: nets_rerouted = 172, with no bound
    SIGNOFF PASS lre_top_bridge_reset: 32 passed; not applicable: antenna, record

Sign-off's release runs at 0309cfc, in the same checkout, then passed at both levels, the record checks
included, and CI passed on e1e3e34, which differs from 0309cfc only in documents, in 23 min 37 s::

    SIGNOFF PASS lre_partition_early_drop: 32 passed; not applicable: antenna, levels
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lre_top_bridge_reset: 33 passed; not applicable: antenna

The clean checkout's release 1.3 manifest (``build/eco/bridge_reset/handoff.sha256``, commit cd7909f, top GDS
d0bdd54c, top DEF f81b0869, partition GDS f1368bfa as in release 1.2) equals the working build's file for file.

==========================================  ==============  ==============
Top                                         Release 1.2     Release 1.3
==========================================  ==============  ==============
Cells added by the ECO (start cells moved)  0 (0)           95 (0)
Placed logic cells                          33,706          33,801
Cell area (um2)                             5,462.44        5,473.19
Power (mW, estimate)                        508.481         508.487
Setup at SS, func (ps)                      +11.3           +11.3
Hold at FF (ps)                             +1.3            +1.3
Wire length (um)                            422,471         425,610
Mutants, all and control                    30, 19          30, 19
Line and branch coverage                    99.6%, 98.7%    99.6%, 98.7%
IR drop VDD, VSS (estimate)                 1.16%, 1.47%    1.16%, 1.47%
==========================================  ==============  ==============

The partition's figures are release 1.2's in every run. The wire length grew by 3,139 um with the 172 nets routed
again, among them the scan enable and the clock leaf that the new flops joined; which nets took it was not traced.

What was not run
----------------

- The unit bench runs the bridge's RTL. The ECO's netlist is held to the patched RTL by equivalence, and no gate
  simulation of the bridge under resets was run.
- The answer window rests on the clocks of the specification. With an ``apb_clk`` period under about 3.5 ns the
  APB side could take a response before the window ends.
- The held-field property hardly opens at the rated clocks: the core side answers about four ``core_clk`` cycles
  after the request, well within an ``apb_clk`` period. It failed only on inputs forced in a scratch build.
- The top bench reaches only withdrawn answers in its reset runs. That an answer given at t0 - 5 or earlier stands
  is checked by the unit bench alone.
- Release 1.2's top step (the copy of release 1.1's top timed with the new partition) and its configuration
  ``signoff/lre_top_early_drop.toml`` no longer run in ``make signoff`` or CI, and were not run here. They ran at
  commit 1489800. ``make signoff-1.1`` was not run either.
- The gate-level port probe run and the clock report were not run on release 1.3's netlists.

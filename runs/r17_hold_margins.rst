Hold repair margins against extracted timing
============================================

Hold is repaired twice before the ECO, at the clock tree stage on placement estimates and at the route stage on
global routes, with ``hold_margin`` in hand (6 ps in the partition, 15 ps at the top) and ``input_hold_margin``
(8 ps) more on paths from inputs. Neither figure came from a measurement of how far those estimates stray from
extracted timing. ``make hold-margins`` now measures it on one netlist, the ECO database of each level, so that
the cells are the same under every source. This record gives its figures on the release 1.0 layouts (the build of
``r16``, ``eco.def`` sha256 44f87e30 partition and 1434d657 top).

What is measured
----------------

Each level is timed in five sessions of ``flow/hold_margins.tcl``, each with func and shift at SS and FF as timer
modes of one scene, and sign-off's constraints read one mode at a time as the ECO reads them:

- ``placement``: ``estimate_parasitics -placement`` with the platform's wire values and the clock wires on M5, as
  the clock tree stage estimates;
- ``global_route``: the detailed wires and fill taken off, the flow's constraints read on placement estimates so
  that the router knows the clock nets, ``global_route`` with the route stage's layer adjustment, and
  ``estimate_parasitics -global_routing``;
- ``extracted``: the ECO's own extraction of the database (``extract_signoff_parasitics``), read per scene;
- both estimates once more with the port delays counting from the registers that the extracted session chose.

Every source reads the constraints after its own wires are in place, with the timer's list of scenes cut to the
mode's scene, so each picks the register nearest the mean arrival by the same rule. The session writes the
constraints back out and fails unless each port delay names a reference register, and one register per clock.
The chosen registers differ between sources (the report lists them), which is what the stages see as well. The
fourth and fifth sessions take the port delays off and set them again with the extracted session's registers.
Every driver must carry parasitics, except those held at a constant or driving no load.

The extracted session gives the same worst hold as the ECO's log and as sign-off (``r16``): +8.9 ps at FF in the
partition (sign-off +8.9) and +13.8 ps at the top (sign-off +13.7).

Optimism is estimated minus extracted hold slack at one endpoint, so a positive figure is on the unsafe side.
An end is near the margin when its estimated slack is under 25 ps. The summary ``flow/hold_margins.py`` fails on an
unparsed line, a session that did not finish, an expected class without ends, or endpoints that differ between
sources. ``make hold-margins-cases`` checks these in CI, together with a missing SPEF and a missing database, in
about a second. ``make hold-margins-layout-cases`` runs on the partition's layout outside CI and fails a port delay
without a reference register and a constraint that the timer refuses.

Results
-------

No end has less than 30 ps of hold at SS in any source, so the tables give FF. Classes: shift hops (scan inputs
and lockup latches), register data pins (clock gate enables included), SRAM pins, the partitions' pins at the top,
and output ports, with paths from inputs beside them. No end fell into another class. Figures in ps.

==============  =====  ==================================  ==================================  =========
Class, FF       Ends   Placement: median, p99, near worst  Global route: median, p99, near     Extracted
                                                           worst                               worst
==============  =====  ==================================  ==================================  =========
Partition
shift           24405  0.1, 3.9, 7.7                       0.0, 4.0, 7.1                       8.9
register        24615  0.5, 11.2, 5.4                      0.7, 7.3, 6.5                       10.6
SRAM            1488   -0.1, 16.2, 5.9                     0.6, 16.5, 5.6                      15.8
output          35     -10.8, -1.3, none                   -15.7, -3.7, none                   45.4
from inputs     109    2.9, 15.5, -0.7                     3.7, 13.0, none                     24.4
Top
shift           7515   0.2, 6.5, 4.0                       0.2, 15.5, 3.2                      15.5
register        7521   0.2, 15.9, 7.7                      0.6, 21.8, 5.3                      16.3
SRAM            1212   4.7, 18.1, none                     17.7, 34.9, none                    13.8
partition pins  144    2.3, 20.6, none                     6.6, 13.5, none                     81.3
output          185    -53.1, 15.8, -50.5                  -17.9, 13.3, none                   30.9
from inputs     336    4.1, 12.7, 7.7                      5.7, 12.5, 5.3                      16.3
==============  =====  ==================================  ==================================  =========

Shift mode gives the same rows except for the scan ports. The partition's scan input hop of chain 4, the closest
(18.8 ps extracted), reads 32.7 ps optimistic on placement estimates and 12.2 ps on global routes, and its scan
outputs up to 24.3 and 16.3 ps. The full report, with the 99th percentiles, the worst over all ends and the ends that are close
when extracted, is ``build/hold_margins/LEVEL/hold_margins.rpt``.

Optimism grows with slack. In the partition the shift hops under 15 ps of estimated slack read at most 3.8 ps
optimistic on global routes in func, and those between 30 and 40 ps up to 8.7 ps. The large figures belong to long paths
that are far from the margin:

- The partition's scan input hop of chain 4 runs from the west edge through a hold buffer. The placement estimate
  puts 58.6 ps on that buffer and its input wire, extraction 35.9 ps.
- At the top, the inverters at the region and clock gate nodes take 75.6 and 67.5 ps with their wires from the
  clock root when extracted, but 41.8 and 45.0 ps on global routes. An SRAM of the read store clocked from the region node, with its data
  launched through a clock gate, reads 40.5 ps optimistic (62.2 ps estimated, 21.7 ps extracted). Every SRAM pin
  at the top is optimistic, 17.7 ps on the median at FF on global routes.
- The top's outputs read 53 ps pessimistic on placement estimates because the two sources pick different
  reference registers. The extracted one (``u_merge.input_word[17]``) shares its clock gate with the launching
  registers of the haplotype data, and clock reconvergence takes 53.2 ps off the required time. With the
  extracted registers in both estimates the outputs read -1.7 ps (placement) and -22.3 ps (global routes) on the
  median, and the inputs read 35.0 ps optimistic on global routes instead of 5.7 ps, since the estimate puts that
  register's clock late against the others. The port figures therefore depend as much on the choice of register as on the
  wires.

A first version routed globally before any constraint was read. The router then did not know the clock nets, and
the partition's shift hops read up to 23 ps pessimistic (-8.3 ps worst at FF). The session now reads the flow's
constraints first, as the route stage does, and gives +9.6 ps there.

Proposed margins
----------------

The rule is in ``flow/hold_margins.py`` and the report applies it. Each class, and the paths from inputs, takes the
worst optimism of its ends near the margin over both corners and modes. A class with no end there but some under
35 ps takes the worst of its lowest 10 ps of estimated slack. One ps is added and the sum is rounded up. The
level's margin is the largest over the classes with ends near the margin, and a class or the inputs get a margin
of their own where theirs is larger. The route stage repairs last and on its own estimate, so its figures decide.

===============  =================  ========================  ============================================
Level            Now                Route stage (global       Clock tree stage (placement)
                                    routes)
===============  =================  ========================  ============================================
Partition        6, inputs 6 + 8    9 (shift hops, 7.1),      9 (shift hops, 7.7)
                                    inputs 14 (12.2)
Top              15, inputs 15 + 8  7 (registers, 5.3),       9 (registers, 7.7), SRAM pins 15 (13.4)
                                    SRAM pins 28 (26.3)
===============  =================  ========================  ============================================

So the proposal is ``hold_margin`` 9 ps in the partition with ``input_hold_margin`` 5 ps, which keeps the inputs
at their present 14 ps, and ``hold_margin`` 7 ps at the top with ``input_hold_margin`` 0. The top's SRAM pins would
need 28 ps of their own, measured on ends with 32.6 to 42.6 ps of estimated slack, since none is nearer. The flow
has no margin by class today, so that needs a way to give the SRAM pins more hold in repair alone. The setup files
are not changed here.

Run times
---------

At 4 threads on a machine shared with other runs, ``make hold-margins LEVEL=lre_partition`` took 3 min 8 s
(extracted 74 s, of which extraction 46 s, placement 25 s, global routes 32 s, the two sessions with the extracted
registers 26 s and 28 s) and ``make hold-margins LEVEL=lre_top`` 1 min 27 s.

Not covered
-----------

- One layout of each level. The margins should be measured again on the next one.
- The stages time on a netlist before their own repair and with the flow's constraints, in which ``scan_en`` is
  free and both corners sit in one session. The measurement times the final netlist with sign-off's constraints.
  The route stage's own timing read 11.2 ps of worst hold on its netlist, and this run reads 9.6 ps.
- The extracted timing is the ECO's, which ``r10`` found within 1.4 ps of sign-off's. Sign-off itself was not run.
- Hold in flat timing, which the partition's present margin also covers, is not part of the figures.
- Setup, and the cost in buffers and area of a larger partition margin, are not measured. On this layout's global
  routes no end of the partition has less than 9 ps and 32 have less than 12 ps, but the stages repair an earlier
  netlist.

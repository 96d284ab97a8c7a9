Layout runs of both levels
==========================

All runs went to detailed routing with eight threads, the partition in about two and a half minutes and the
top in about one and a half. The figures are the flow's own timer at SS (and FF where it was loaded), not
sign-off.

First layout
------------

The scripts first ran on the netlists of the unfinished RTL (39,045 cells in the partition). Detailed routing of
the partition first left 1,128 violations, all at the edge-count register files' pin edges: their M4
obstruction stops 0.1 um short of the pins, so the router dropped vias from M5 onto them. A 0.3 um M5 keep-out
along each register file's pin edge left 6, and a 0.48 um gap between stacked macros cleared those.

Timing then missed at the ports: the partition's ``hap_valid`` output by 45 ps and the top's ``m_axis_hap_tdata``
by 158 ps, and the top's hold repair inserted about 14,000 buffers. Both came from one cause. The constraints
were not read again after the clock tree, so port delays counted from the ideal clock edge while the registers
saw 345 to 500 ps of tree. The flow now sets ``clock_tree_built`` and reads the SDC again after the tree.

Scan, views and the top's timing
--------------------------------

With scan swapped in and stitched, eight chains of 3,050 flops in each partition, the partition met timing at
every stage (+22.7 ps after the tree). The top was -6.1 ps at global route but -156.6 ps after the tree, and two
things were wrong with it. Its registers saw 939 to 994 ps of clock latency from one tree across the strip, so
the 5% derate cost about 100 ps on every port path and 5,178 hold buffers remained. And the partition's fixed
height of 170.9 um made the strip 1162.9 x 191.2 um, which is 6.08:1 against the specification's 5:1.

5:1 outline and a clock trunk
-----------------------------

The floorplan now solves the partition's shape for a 5:1 strip. The partition core needs
A = (13,793 + 10,674) / 0.62 = 39,463 um2 at 62%: the cells with every plain flop counted at its scan twin's size,
and the macros. The strip is m + R + n(w + 2m) + (n + 1)c wide and h + 2m + 2b high, for a core of w x h = A, with
margins m = 1.08 um, n = 4 partitions, channels c = 12 um, bands b = 10 um and a top region R = 156.1 um (set by
the read-store columns and the spine). Setting the width to five times the height gives 5h^2 - Kh - nA = 0 with
K = 115.32 um, so h = 189.55 um and w = 208.19 um. Snapped to the rows and tracks, the partition core is
208.2 x 189.5 um and the top die 1059.7 x 212.0 um, 5.000:1.

The top's clock now runs as a chain of INVx13 inverters along the north band on M6 and M7, at most 120 um apart,
with a node above each partition's clock pin. Each node drives the partition's pin and the band stretches on
either side, and BUFx4 delay lines match each group to its anchor. The partitions are not at one latency: the
difference between neighbours, 90 to 110 ps, falls on the slice hops, which have slack to spare, while the top
region and its ports sit at about 610 ps at SS instead of 950. An H-tree that put all four partitions at one
latency came out at 820 to 900 ps and ran out of hold buffers.

======================================= ============ ============ ============ ============
Figure                                  partition    partition    top          top
                                        before       after        before       after
======================================= ============ ============ ============ ============
setup after the tree (ps)               +22.7        +6.3         -156.6       +16.1
setup at global route (ps)              +23.4        +9.3         -6.1         +56.9
hold at global route, SS / FF (ps)      +5.1 / --    +9.2 / +3.0  +5.9 / --    +31.5 / +12.6
hold buffers                            1,382        5,905        5,178        8,368
outline                                 236 x 171    210 x 192    1163 x 191   1060 x 212
router violations                       0            0            0            0
======================================= ============ ============ ============ ============

Hold buffers rose because the flow now repairs hold at FF too, with a margin of 5 ps at the top and 6 ps in the
partition. Most of the top's sit on the read-intake inputs and the read-store write data, and many are padded
well past need (+69 ps at FF on ``s_axis_read_tdata[101]``).

Open after this run
-------------------

- The partition's placement, with ideal clocks, is at -47.1 ps, just past the 44 ps (5% of the period) aimed for
  at this stage; it is +6.3 ps once the tree is built.
- The flow's own extraction of the routed top reads -1.7 ps on a slice's valid into the merge's clock-gate
  enable. Sign-off's extraction has not been run.
- The paths into the partitions' ``scan_in`` pins in ``func`` are cut by a false path inside one clock, whose
  proof (equivalence with ``scan_en`` held at 0) is not done yet.
- No flat timing across the levels and no sign-off run were made.

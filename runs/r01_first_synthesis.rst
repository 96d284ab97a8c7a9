First synthesis and the choice of LANES
=======================================

Both levels were synthesized at full size from commit 73b32f4 (``make synth-partition synth-top``, SS Liberty
of RVT and LVT, withdrawn cells barred, registers kept with their names and polarity). The figures below are the
synthesis tool's own, with ideal clocks and wires estimated by fan-out, before any repair.

========= ======= ========= ========== ============= ============ ======== ==============
Level     Cells   Registers Area (um2) Worst slack   Total slack  SLVT     Withdrawn
========= ======= ========= ========== ============= ============ ======== ==============
partition 53,582  19,563    20,345     -151 ps       -72.4 ns     0%       0
top       25,844  6,992     16,332     -98 ps        -18.6 ns     0%       0
========= ======= ========= ========== ============= ============ ======== ==============

The cell counts include the macros (16 in the partition, 6 at the top plus the four partitions as black boxes).
Registers in the partition sit mostly in the banks (11,228, of which the insert write buffers of eight
128-bit bucket images take about 4,400) and the crossbar queues (4,960). At the top the dispatchers (2,540) and
the intake (1,854) hold most of them.

``LANES`` stays at 4. Each lane brings one bank of four macros, so only four lanes give the 16 SRAMs per partition
and the 70 SRAMs of the block that the specification asks for. Five lanes would give 86 SRAMs and, from the
crossbar's quadratic growth, about 70,000 cells a partition. The count at four lanes, 53,600 cells, lies under
the 60,000 of the estimate and rises with the deeper queues and write buffers that the build rate calls for
(``runs/r02_build_rate.rst``). The block comes to 4 x 53,582 + 25,844 = 240,172 cells against the estimate of
about 272,000.

Not yet measured here: the scan flops (each plain flop becomes an SDFH of about 1.4 times the area), clock tree
and repair cells, and timing with wires.

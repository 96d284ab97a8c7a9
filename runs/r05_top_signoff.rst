First whole sign-off of the top
===============================

``signoff run signoff/lre_top.toml -j 8`` ran on the CI checkout's build at commit 93f50c1, before the fixes listed
below. The verdict is SIGNOFF FAIL. Lock, size, design, bench, coverage, macros, exceptions, clocks, constrained,
sdc, power, routing, placement, parasitics, electrical, corners, grid, LVS and mutants passed.

::

    FAIL  structure    5 of 7 items passed
            fail constant_output: m_axis_hap_tkeep[0] ... [3]
            fail unread_input: 30 unread inputs: apb_paddr[0], apb_paddr[1], apb_penable, apb_pstrb[1], ...
    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 55 crossings with no [[crossing]] entry: u_apb_bridge.acknowledge (core_clk) to ...
    FAIL  slack        30 of 36 items passed
            fail output_setup/shift/SS: -0.78297 ns, u_part3/scan_out[5] to scan_out[5]
            fail hold/shift/SS: -0.082205 ns, scan_in[1] to u_apb_bridge.response_data[30]$_DFFE_PP_/SI
            fail hold/func/FF: -0.006888 ns, u_base_slice_p3[1].main_data[2] to u_base_slice_p2[2].skid_data[31]/SI
    FAIL  gatesim      0 of 20 items passed
            fail synth/test=workload: Assertion failed in lre_top_tb.dut.u_u_part0.g_lane_check[1].lane_tracked
    FAIL  equiv        5 of 6 items passed
            fail macros: 8 of 1402 macro inputs differ from the synthesised netlist: u_part0/scan_in[0], ...
    FAIL  rtl          5 of 6 items passed
            fail macros: 8 of 1402 macro inputs differ from the RTL: u_part0/scan_in[0], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.1359 % (at most 2), 29 mV at u_part2 (719.832, 103.761)

Causes and fixes
----------------

- **structure.** The unread APB bits and the always-kept tkeep bits of a beat's first word are by design. They
  are now listed with their reasons in ``signoff/lre_top.toml`` (commit 8fcdd63).
- **crossings.** The APB bridge's request and acknowledge pass two-flop synchronizers, and the held address,
  data and response are qualified by them. They are now listed (commit 8fcdd63).
- **gatesim.** Sign-off simulates the partitions as RTL from random register values, and the partition's latency
  and lane assertions fired before the first reset. A 32-bit pattern written only by a reset now arms them
  (commit 2719ab2). Not rerun yet.
- **slack.** The shift-mode hold misses on the scan ports came from hold repair in func only, and are fixed in
  the flow (commit 144e271); a rebuilt layout read +34 ps or more on them. That rebuild left a -8.2 ps hold miss at
  FF between two base slices on neighbouring clock taps, which is open. The shift-mode output of the chains'
  return from ``u_part3`` misses by 783 ps: the 950 um wire back to the west pins cannot meet 4 ns after the
  lockup latch's falling edge, and needs a return register near the west edge, which the stitching script
  does not add yet.
- **equiv and rtl.** In the layout the top's own chain segment drives ``u_part0``'s ``scan_in`` pins, where the
  RTL drives them from the ``scan_in`` ports. With ``scan_en`` at 0 the partition reads no ``scan_in`` (its own
  equivalence proves it), so the difference changes no function, but the checks compare the pins. Open.
- **ir.** The top's grid drops 4.1% against its 2.0% share, worst over ``u_part2`` in the middle of the strip,
  with the supplies taken at the 49 M9 pin shapes. The M7 straps over the partitions and the M8 and M9 mesh
  need a denser pitch, and the plan still has to state the feed points. Open.

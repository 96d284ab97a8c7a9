First whole sign-off of the partition
=====================================

``signoff run signoff/lre_partition.toml -j 8`` ran on a fresh build of commit 1add37a (the CI checkout, with
``make gds`` added) in 34 minutes. The verdict is SIGNOFF FAIL: 25 checks passed, and rtl, structure, slack and
record failed.

::

    ERROR rtl          0 of 1 items passed, 72 s
            error run: read_slang: yosys exited with 1: ERROR: Design elaboration failed
    FAIL  structure    5 of 6 items passed, 80 s
            fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, ...
    FAIL  slack        30 of 36 items passed, 555 s
            fail hold/func/FF: -0.004825 ns (at least 0), core_rst_n to u_hap_tx.hap_valid$_SDFFE_PP0P_/D
            fail hold/shift/SS: -0.041799 ns (at least 0), scan_in[0] to u_xbar.write_pointer[3][0][1]$_DFFE_PP_/SI
    PASS  ir           2 of 2 items passed, 1571 s
    PASS  gatesim      24 of 24 items passed, 1707 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  mutants      2 of 2 items passed, 2050 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lre_partition: run once with --record, and commit it

Causes and fixes
----------------

- **rtl.** The check reads the RTL with its hierarchy kept, and the latency check in ``lre_partition`` read the
  receiver's and the crossbar's signals by hierarchical names, which cannot cross a kept boundary. Those signals
  now come out on check ports that only the assertions read (commit 452b9e7). Yosys now elaborates the RTL.
- **structure.** The eight scan lockup latches are now listed as allowed latches, with their reason (commit
  452b9e7).
- **slack.** Setup passes in both modes at every corner, +24.6 ps at SS in func. Hold misses at two kinds of
  endpoint. In func the reset input reaches ``hap_valid`` 2.3 to 4.8 ps short, where the flow's own timer read
  +1.7 ps at FF, so the flow's hold margin on input-port paths is too thin for sign-off's extraction. In shift,
  ``scan_in[0]`` reaches the first flop of its chain 30 to 42 ps short, because the flow repaired hold in func
  only, where the constraints cut the paths from ``scan_in``. The next fix repairs hold in shift too and widens the
  input-port margin.
- **record.** Needs a whole run with ``--record`` once the rest passes.

Figures
-------

======================================== ======================== =============================
Figure                                   Measured                 Specification
======================================== ======================== =============================
setup slack, func, SS / TT / FF          +24.6 / +74.4 / +99.3 ps at least 0
hold slack, func, SS / TT / FF           -2.3 / -2.4 / -4.8 ps    at least 0
hold slack, shift, SS / TT / FF          -41.8 / -33.4 / -30.1 ps at least 0
static IR drop                           0.97% (6.8 mV)           at most 1.0%
clock latency and skew at SS             317 ps, 40 ps
power on the workload                    114.8 mW, of which       estimate: SRAM power from the
                                         SRAMs 101.2 mW           requirements' figures
line and branch coverage                 99.6%, 98.4%             at least 90%
mutants caught, all and control          86.7%, 85.0%             85%, 70%
router violations, DRC beyond stock      0, 0
cells placed, die                        76,723, 210.4 x 191.7 um
======================================== ======================== =============================

The SRAM views are typical only, so every timing figure through them, and power and IR drop, are estimates.
The IR drop of 0.97% leaves little of the 1.0% partition share. The DRC deck ran on 88 of the die's 440 windows,
and 114,647 markers lie in the 13 rules that stock blocks break too.

Rerun of the slack check
------------------------

After the flow repaired hold on the scan ports with an 8 ps margin on input ports (commit 144e271) and the reset
input got the 400 ps of the other band ports (commit 27804c6), the partition was rebuilt from the committed
files and ``signoff run --only slack`` passed all 36 items: setup +24.0 ps at SS and hold +8.9 ps at FF, in func
and in shift.


Partition sign-off and the top's IR drop
========================================

A clean build of both levels at commit 59f5f8a gave the partition's whole sign-off (``signoff run
signoff/lre_partition.toml -j 8 --record``). Every check passed but record, which failed only because the pending
row ``lre_partition:record`` no longer covered a failure. The row is gone (commit 5cca6cf), and ``runs/signoff.csv``
holds the figures that the run wrote. A run to confirm PASS was started at commit 9e25862 and did not finish in
this session.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row lre_partition:record: remove the row
    figures: setup_slack_ns=0.024038 hold_slack_ns=0.008904 power_mw=114.74 ir_drop_pct=0.97

The top's drop stood at 4.1% against its 2.0% share. Sign-off's drop analysis draws each partition's current at
the middle of its M6 supply pins, and the current files of ``signoff run --only power,ir`` showed it running from
the nearest M7 strap, 4 um away, along the 0.288 um pins, and then along M7 and M8 to the M9 feeds. An M7 pair and
an M9 pair now straddle each partition's centre line, with pitches that divide the partition pitch (9.266 and
18.532 um), and M8 runs at 10.8 um.

========================  ===========  ======================  ===========================
Top grid                  Drop (VDD)   Worst place             Run
========================  ===========  ======================  ===========================
M7 10.8, M8/M9 21.6       4.14%        centre of ``u_part2``   ``--only power,ir``, 59f5f8a
M7 centred                3.01%        centre of ``u_part3``   ``--only power,ir``
M7 and M9 centred         1.47%        --                      ``--only power,ir``, 78dcfd1
========================  ===========  ======================  ===========================

Power was 508.7 mW, with each partition at its own run's 114.7 mW. The SRAM views are typical only, so these
figures are estimates. The top's whole sign-off was not run on this layout, so its other open items keep their
pending rows.

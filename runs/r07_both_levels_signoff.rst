Whole sign-off of both levels and the top's hold ECO
====================================================

A clean build at commit e60991d, the first with the outline pinned at RTL freeze, went through a whole sign-off
of each level, each with ``-j 8``. The partition's run (``signoff run signoff/lre_partition.toml``) said SIGNOFF
PASS, with 29 checks passed and five not applicable. The top's run (``signoff run signoff/lre_top.toml --record``)
took 2 h 17 min, of which the DRC windows took most, and failed on one hold path, one undeclared crossing and
six pending rows that no longer covered a failure.

::

    SIGNOFF PASS lre_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.024038 hold_slack_ns=0.008904 power_mw=114.74 synth_cells=63427

    FAIL  crossings    5 of 6 items passed
            fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to
            u_part0.scan_in[7] (core_clk)
    FAIL  slack        34 of 37 items passed
            fail hold/func/FF: -0.000138 ns (at least 0), u_base_slice_p3[2].main_data[30]$_DFFE_PP_/QN to
            u_base_slice_p3[3].skid_data[30]$_DFFE_PP_/D; 1 of 16274 endpoints miss
    PASS  drc          3 of 3 items passed
            note: the deck ran on 467 of the die's 2332 windows
    SIGNOFF FAIL lre_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, crossings, slack, levels, record

Gatesim, equiv, rtl, levels, record and the scan return's output setup passed. They failed only on their stale
pending rows, which are now removed.

Causes and fixes
----------------

- **crossings.** The core chains now enter ``u_part0`` straight from the ``scan_in`` ports, which func leaves
  untimed, so the check took them as asynchronous inputs into ``core_clk``. With ``scan_en`` held at 0 the
  partition's scan flops take D, so nothing from ``scan_in`` is captured there. The path is now listed as a func
  crossing with that reason (commit 92b10b5).
- **hold.** The flow repairs hold with 15 ps in hand on the router's parasitics. Sign-off's parasitics read this
  slice hop, which crosses from one clock tap to the next, about 15 ps shorter. The route check and flat timing,
  which use the router's extraction, read +14.5 ps at FF for the same layout. A repair margin of 30 ps was tried
  first. It added about 3,800 hold buffers, and sign-off's slack check then found a 1 ps setup miss (``u_merge``
  to ``u_regs``) and a 1.4 ps hold miss at an SRAM data pin, so it was dropped. The top now ends in an ECO stage
  on the routed database (``flow/lre_top/eco.tcl``). Inserting a buffer there stopped in legalization, so the
  launching flop moves from LVT to RVT instead. Both share one footprint and pin layout, and the wires stand.

========================  ===============  ===============  ==========================================
Top                       Setup SS (ps)    Hold FF (ps)     Run
========================  ===============  ===============  ==========================================
margin 15 ps              +38.6            -0.14            whole run, e60991d
margin 30 ps              -1.0             -1.4             ``--only parasitics,slack``, 92b10b5
margin 15 ps and ECO      +38.6            +5.8             ``--only parasitics,slack``, 2e52e8b + ECO
========================  ===============  ===============  ==========================================

After the ECO
-------------

At commit 8581a5c, with the ECO database, the top's sign-off ran every check but DRC (``--only`` with all other
groups). Record failed only on its stale pending row, now removed. The function checks ran on the cases as they
now stand, with the new bank_limit and bubbles regions.

::

    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL lre_top (not signed off): 28 passed; failed: record; not run: frozen, antenna, drc, rebuilt, faults

=====================================  ==================  ==================
Figure                                 Partition           Top
=====================================  ==================  ==================
setup at SS, func                      +24.0 ps            +38.6 ps
hold at FF                             +8.9 ps             +5.8 ps
power on the workload (estimate)       114.7 mW            508.5 mW
static IR drop (estimate)              0.97%               1.47%
line and branch coverage               99.6%, 98.4%        99.6%, 98.7%
mutants caught, all and control        30 of 30, 17 of 20  28 of 30, 19 of 20
bench runs, seconds in all             37                  71
=====================================  ==================  ==================

The partition's figures come from its whole run at e60991d, except coverage, mutants and bench time, which come
from ``--only bench,coverage,mutants,gatesim`` on the new cases. That run passed all four. The bench times were
taken with two or three sign-off runs sharing the machine.

Not run
-------

The top's DRC has not run on the ECO database. The ECO changes one flop's Vt flavour and no wire, and the
run at e60991d passed DRC on the layout before it. A whole run of the top, with ``--record``, is the next step.

# Arno-LRE local reassembly engine

Arno-LRE is one of the eight local reassembly engines of a somatic variant-calling accelerator. It takes the
reads of an active region on a 256-bit AXI4-Stream, builds a de Bruijn graph of their k-mers in one of four
partitions, prunes weak edges, and returns either a cycle flag or up to eight best-scoring haplotypes on a
128-bit AXI4-Stream. It is built on ASAP7 at 1.15 GHz as a top level `lre_top` holding four copies of the
hardened partition `lre_partition`, with 70 SRAMs in all.

![The routed top level of release 1.3 with its four partitions](runs/lre_top_bridge_reset.png)

## Targets and results

Release 1.3 is release 1.2 with the bridge-reset ECO, a functional change to the APB bridge made as a scripted
stage on the routed top, and the partition is release 1.2's. `make signoff` from a clean checkout of commit cd7909f
built release 1.1, applied both ECOs and gave SIGNOFF PASS on the partition's early-drop configuration and the
top's bridge-reset configuration with `--record` (commit 0309cfc holds the figures), and the project's checks passed. Sign-off's
release runs at 0309cfc then gave SIGNOFF PASS at both levels, and CI passed on e1e3e34, which differs from it only
in documents, in 23 min 37 s ([r20](runs/r20_release_1_3.rst)). Release 1.2 is the early-drop ECO on release 1.1's partition, signed off at
0d789ca ([r19](runs/r19_release_1_2.rst)). Its own top step, which copied release 1.1's top and timed it with the
new partition (`make early-drop-top`, `early-drop-top-views`, `early-drop-top-kept`, `early-drop-handoff`,
`early-drop-refresh-views`, `signoff/lre_top_early_drop.toml` and `views/early_drop`), stays in the tree outside
`make signoff` and CI, and runs at commit 1489800. Release 1.1 is the layout of commit bbd19ce, signed off with the
release bars at 9226b15 and 8e3913a ([r18](runs/r18_release_1_1.rst)), and `make signoff-1.1` rebuilds and signs it
off from its own files and configurations. Release 1.0 is commit 587992f, and it is rebuilt from there
([r16](runs/r16_release.rst)). Two items of the project's own stay open (see Status and the
[release notes](doc/release_notes.rst)). Figures come from the runs named beside them. The SRAMs have typical-only
views, so timing, power and IR figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| k-mer insertions per lane and build cycle, lowest partition | at least 650 permille | 662 (top bench), 694 (partition bench) | sign-off runs of [r20](runs/r20_release_1_3.rst) |
| 11-cycle k-mer latency | every k-mer without conflict or probe | within 10 cycles on the benches' traffic | latency assertion in every bench run |
| SRAMs | 70 | 70 (16 a partition, 6 at the top) | synthesis |
| Cells | about 60,000 a partition, 32,000 at the top, 272,000 in all | 71,704 and 33,801 placed logic cells (+19.5% and +5.6%, against +26.8% and +26.4% in release 1.0) | sign-off's placement checks in [r20](runs/r20_release_1_3.rst) |
| Outline (frozen) | 5:1, top at most 224,700 um2, partition at most 40,400 um2 | top die 1059.696 x 211.950 um (5.000:1, 224,603 um2), partition die 210.384 x 191.700 um (40,331 um2) | pinned in the floorplan scripts, commit e60991d |
| Pins | unchanged | all 565 of the top's pins in release 1.0's places; the partition's and the top's abstracts equal release 1.1's byte for byte | `make check-floorplan`, `make early-drop-views`, `make bridge-reset-views` |
| Withdrawn cells | 0 in every netlist | 0 in every netlist and DEF built | `make check-cells` |
| SLVT share | at most 35% a level | 0% (LVT 1.6% and 0.9%, against 3.6% and 2.4% in release 1.0) | `make early-drop-check-cells`, `make bridge-reset-check-cells` |
| Setup at SS, 870 ps | met at sign-off | partition +22.4 ps, top +11.3 ps | sign-off runs of [r20](runs/r20_release_1_3.rst) |
| Hold at SS and FF | met at sign-off | partition +12.1 ps, top +1.3 ps (FF); +30.5 and +42.3 ps at SS | sign-off runs of [r20](runs/r20_release_1_3.rst) |
| Router violations | 0 | 0 at both levels | route stage reports, the ECO stages' routes, `make early-drop-check-route`, `make bridge-reset-check-route` |
| DRC beyond a stock block | none | none at either level, in the default draws of 88 of the partition's 440 windows and 467 of the top's 2,332 | sign-off runs of [r20](runs/r20_release_1_3.rst) |
| Static IR drop (estimate) | 1.0% partition, 2.0% top | partition 0.95% and 0.97%, top 1.16% and 1.47% (VDD, VSS) | sign-off runs of [r20](runs/r20_release_1_3.rst) |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 and 18, top 30 and 19 | sign-off runs of [r20](runs/r20_release_1_3.rst) |
| Line and branch coverage | 90% | partition 99.6% and 98.2%, top 99.6% and 98.7% | sign-off runs of [r20](runs/r20_release_1_3.rst) |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels on release 1.3's configurations, with `--record` and then with the release bars | sign-off runs of [r20](runs/r20_release_1_3.rst) |

Release 1.3's own targets:

| Target | Bound | Release 1.3 | Run |
|---|---|---|---|
| A response that the APB side takes | unchanged for the `apb_clk` period before it is taken | at least 19.6 ns, in 18,328 captures of 6,137 reset points; release 1.2 down to 0.8 ps, with 1,013 captures failing | `make bridge-reset-unit`, `make bridge-reset-release-1-2` |
| Outcome of an access that meets a reset | as the interface specification's Resets section gives it | as given at every point, release 1.2 failing 1,977 of 6,137 | same |
| Cells added at the top | at most 100 | 95 (three flops for the answer's age, 92 gates) | sign-off's frozen check in [r20](runs/r20_release_1_3.rst) |
| Start cells moved | 0 | 0 | same |
| Start cells removed | recorded | 0 (the stage takes out 272 fill cells, which the check does not count) | same |
| Nets rerouted | recorded | 172 | same |
| Setup and hold | met at SS and FF in both modes | as release 1.2 at both levels (above); the touched endpoints keep at least +71.3 ps of setup at SS and +33.4 ps of hold at FF | sign-off runs of [r20](runs/r20_release_1_3.rst), the ECO stage's log |

Release 1.2's own targets, from its plan:

| Target | Bound | Release 1.2 | Run |
|---|---|---|---|
| Cells added in the partition | at most 100 | 30 (4 AND2 in the banks, 26 gates for the saturation) | sign-off's frozen check in [r19](runs/r19_release_1_2.rst) |
| Start cells moved | 0 | 0 | same |
| Start cells removed | recorded | 0 (the stage takes out 67 fill cells, which the check does not count) | same |
| Start cells resized | recorded | 4 Vt swaps on the build count's path | same |
| Nets rerouted | recorded | 79 | same |
| New cases | pass | `early_drop` in the ECO's sign-off bench, `long_chain` in `make early-drop-bench` | [r19](runs/r19_release_1_2.rst) |
| long_chain's word 2 | 2^20 - 1 | 1,048,575 (release 1.1: 79,825, the model's 1,128,401 modulo 2^20) | `make early-drop-bench`, `make early-drop-release-1-1` |
| Word 2 of table-full regions | recorded | table_full region 1: 9,202 before, 6,443 after; bank_limit region 2: 5,235 both; early_drop region 1: 305,201 before, 12,672 after | same |
| Setup and hold | met at SS and FF in both modes | as release 1.1 at both levels (above) | sign-off runs of [r19](runs/r19_release_1_2.rst) |

Release 1.1's own targets:

| Target | Bound | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|---|---|
| Hold buffers in a partition (`make hold-buffers`) | at most 1,500 | 6,133 | 783 | 783 | 783 | `make hold-buffers` at bbd19ce, and `flow/hold_buffers.py` on the early-drop ECO's DEF at 0d789ca |
| Hold buffers at the top | at most 4,300 | 8,618 | 2,621 | 2,621 (release 1.1's DEF) | 2,621 | `make hold-buffers` at bbd19ce, and `flow/hold_buffers.py` on the bridge-reset ECO's DEF at 46c02ec |
| Cell area (um2) | below release 1.0's | 15,114.2 partition, 6,010.98 top | 14,783.4 and 5,462.44 | 14,786.3 and 5,462.44 | 14,786.3 and 5,473.19 | sign-off runs of [r18](runs/r18_release_1_1.rst), [r19](runs/r19_release_1_2.rst) and [r20](runs/r20_release_1_3.rst) |
| Power (mW, estimate) | below release 1.0's | 114.742 partition, 508.722 top | 114.743 (0.001 over, open) and 508.477 | 114.744 (open) and 508.481 | 114.744 (open) and 508.487 | same |

## Status

Release 1.1 is the layout of commit bbd19ce. It keeps the RTL, outline, pins and floorplan of release 1.0
(commit 587992f) and removes most of its hold buffers where they were caused, so a partition holds 783 of them
instead of 6,133 and the top 2,621 instead of 8,618. `make signoff` from a clean checkout of bbd19ce built both
levels to GDS and hand-off views and passed the project's own checks. On that build sign-off's release runs gave
SIGNOFF PASS at both levels, the partition's at commit 9226b15 and the top's at 8e3913a, which hold the figures
that the release bars compare with. CI passed on clean clones of bbd19ce and 9226b15
([r18](runs/r18_release_1_1.rst)). The [release notes](doc/release_notes.rst) list the changes and the known
weaknesses.

Two items of the project's own stay open in `signoff/pending`, which sign-off's release run does not judge. The
partition's power reads 114.743 mW, 0.001 mW over release 1.0's, so the release's power target is missed there.
The SRAMs' estimate of about 101 mW is most of it, and where the logic's share went has not been traced
([r18](runs/r18_release_1_1.rst)). A dispatcher lost two beats in an early unit run whose bench is gone. No run
since has lost a beat, and proofs by k-induction show that the intake, read store, dispatchers and band slices
deliver every group once and in order, also when a slot is refilled while its last beat waits, but the cause is
not named ([r09](runs/r09_dispatch_lost_beat.rst)).

Release 1.2 is a functional ECO on release 1.1's routed partition, and the top keeps release 1.1's netlist and
layout. Once a bank has set its table-full flag, a later key of that bank that meets a full bucket is dropped at
once instead of probing the rest of the bank, and the build-cycle count saturates at 2^20 - 1 instead of
wrapping. On release 1.1 a noisy whole-slot region built for 305,201 cycles before reporting table full, and a
region that fits but probes 212 buckets for each of 5,300 lookups reported a wrapped word 2 (79,825 for 1,128,401
cycles). With the ECO they take 12,672 cycles and report 1,048,575 ([r19](runs/r19_release_1_2.rst)). The change
(RTL, cycle model, cases, partition bench and interface specification) is the patch `eco/early_drop.patch`, which
make applies to a copy of the tree in `build/eco/early_drop/tree`, so the project's own RTL, cases and scripts stay
release 1.1's. `flow/lre_partition/early_drop.tcl` makes the change on release 1.1's routed partition with 30
cells and six Vt swaps, and the top is only timed again with the new partition's views and merged with its GDS.
Both ECO configurations gave SIGNOFF PASS in the clean checkout's `make signoff`, and release 1.1's hand-off files
and stamps stayed unchanged under the ECO's rules. Sign-off refuses to compare the top's DEF with itself, so its
frozen check at the top compares the netlist with release 1.1's routed netlist, and `make early-drop-top-kept`
compares the DEFs byte for byte. The saturation's branch is reached only by the `long_chain` run outside sign-off,
which counts it as not covered. The [release notes](doc/release_notes.rst) list the changes, figures and weaknesses.

Release 1.3 is a functional ECO on the top, and the partition is release 1.2's. In a core reset the APB bridge
keeps its acknowledge high until the request falls, and it withdraws an answer, with an error and a read of zero,
only in the answer's first seven `core_clk` cycles, well before the APB side can take it, so the response never
changes while the APB side may be taking it (interface specification, Resets). The change (RTL and
the interface specification's reset rules) is the patch `eco/bridge_reset.patch`, applied after the early-drop
patch to a copy of the tree in `build/eco/bridge_reset/tree`. `flow/lre_top/bridge_reset.tcl` makes it on release
1.1's routed top with 95 cells, three of them scan flops that count the answer's age, in place of fill. A unit
bench of the bridge (`tests/units/bridge_reset.py`) sweeps resets of either side over every cycle of an access and
judges every capture of the response: it passes on the mended bridge and fails on release 1.2's
([r20](runs/r20_release_1_3.rst)). The window rests on the specification's clocks, and the top bench reaches only
withdrawn answers, so that an older answer stands is checked by the unit bench alone.

## Integration figures

These figures serve the chip team, whose notes are in [doc/integration.rst](doc/integration.rst). They describe
release 1.1's layouts (commit bbd19ce). The commands named below ran at commit a47b4c1, whose design, constraints
and flow are those of bbd19ce, on a build whose hand-off files match release 1.1's manifest
([r18](runs/r18_release_1_1.rst)), and they refresh the tables from any build. Sign-off's rows come from release
1.1's whole sign-off runs on these layouts, the partition's at commit 9226b15 and the top's at 8e3913a, and say
"from release 1.1's sign-off". The top's timing rests on the partitions' timing views and every figure that
passes an SRAM on its typical-only view, so all timing and IR figures are estimates.

Release 1.2's layouts are these with the early-drop ECO in the partition. `flow/block_figures.py` on the ECO's
partition DEF at commit 48a8fb1 gives the same figures but for the ECO's 30 cells, which it lists by name under no
known origin, so the partition has 71,704 placed logic cells, 14,786.3 um2 of cell area and 67 fill cells fewer.
The top's DEF is release 1.1's byte for byte, and the release 1.2 sign-off figures of both levels are in
[r19](runs/r19_release_1_2.rst). Release 1.3's top is release 1.1's with the bridge-reset ECO's 95 cells, three of
them scan flops, in place of 272 fill cells, so it has 33,801 placed logic cells and 5,473.19 um2 of cell area
(sign-off, [r20](runs/r20_release_1_3.rst)). `flow/hold_buffers.py` on its DEF at commit 46c02ec counts the same
2,621 hold buffers. `flow/block_figures.py` was not run on it.

**Cost of the approved list** (`make approved-cost` at a47b4c1, synthesis only, no layout). Both levels were
synthesized again with the same script, constraints and Vt flavours and an empty withdrawn list. The estimated
slack is the synthesis tool's estimate of the layout. The RTL, synthesis script and constraints have not changed
since commit 623570f, where the table was last taken, and the partition's rows are the same as there. The top's
synthesis also reads the partition's slow view, which release 1.1's layout changed, so the top's rows are new
(27,587 approved cells at 623570f). Worst slack on ideal clocks before repair is worse with the whole
kit (-340 against -146 ps at the partition, -246 against -127 ps at the top), because it picks weak fractional
drives that repair would size up.

| Level | Build | Standard cells | Area (um2) | Estimated slack (ps) | Withdrawn cells chosen |
|---|---|---|---|---|---|
| partition | approved list | 63,427 | 12,014 | +2.1 | 0 |
| partition | whole kit | 67,050 | 11,079 | +4.6 | 38,721 |
| top | approved list | 26,760 | 4,222 | +0.2 | 0 |
| top | whole kit | 25,715 | 3,743 | +0.1 | 17,121 |

The list costs 8.4% of cell area at the partition and 12.8% at the top. It costs the partition 2.4 ps of
estimated slack, and the top's two estimates differ by less than 0.1 ps. Fractional drives make up nearly all of
the withdrawn cells that the whole kit chose (38,572 and 16,928), then complex AOI and OAI forms (4,412 and 1,531)
and adder and majority cells (171 and 214). In their place the approved netlists use AO32 and OA332 at both levels
where the whole kit used OAI22, OA22 at the partition and inverters at the top.

**Per level** (`make block-figures` on the ECO stage's DEF at a47b4c1, and sign-off's figures from release 1.1's
sign-off). Utilization counts cells and macros over the core, and the top counts its partitions as macros.

| Figure | Partition | Top | Source |
|---|---|---|---|
| IR drop VDD, VSS (estimate) | 0.95%, 0.97% | 1.16%, 1.47% | sign-off, from release 1.1's sign-off |
| IR drop summed over both levels | VDD 2.11%, VSS 2.44% against 3% | | sign-off, from release 1.1's sign-off |
| SLVT share | at most 35% a level | 0% (LVT 1.6% and 0.9%, against 3.6% and 2.4% in release 1.0) | `make early-drop-check-cells`, `make block-figures` |
| Utilization at the floorplan | 62.0% | 80.5% (rows 14.4%) | block-figures |
| Utilization after routing | 64.5% (rows 56.4%) | 80.8% (rows 16.5%) | block-figures |
| Channels | 19.45 and 19.46 um between bank columns, 93.75 um centre | 12.00 um between partitions, 11.99 um to the top region, bands 10.27 and 9.98 um | block-figures |
| Flops behind a clock gate | 23,856 of 24,407 (97.7%) | 4,613 of 7,519 (61.4%) | block-figures |
| Flops on a scan chain | 24,407 of 24,407 | 7,519 of 7,519 | block-figures |

**Strip hops** (`make strip-timing` at a47b4c1, top with the partitions' timing views on the router's
extraction). Each cell gives the worst hop of that stream, its ready included, between the spine, the band slices
and the partition. The last column names the hop of the worst hold at FF.

| Partition | Stream | Setup SS (ps) | Setup FF (ps) | Hold SS (ps) | Hold FF (ps) | Worst hold hop |
|---|---|---|---|---|---|---|
| u_part0 | base | +99.7 | +452.0 | +193.0 | +83.4 | dispatch into slice 0 |
| u_part0 | result | +151.6 | +484.5 | +43.4 | +32.9 | slice 0 into merge |
| u_part1 | base | +106.6 | +448.4 | +124.0 | +43.6 | slice 0 into slice 1 |
| u_part1 | result | +121.6 | +475.1 | +75.9 | +47.9 | slice 0 into merge |
| u_part2 | base | +131.8 | +459.6 | +86.6 | +26.3 | slice 1 into slice 2 |
| u_part2 | result | +102.4 | +455.6 | +112.6 | +47.0 | u_part2 into slice 2 |
| u_part3 | base | +105.8 | +443.2 | +110.0 | +38.7 | slice 1 into slice 2 |
| u_part3 | result | +106.4 | +472.0 | +114.8 | +46.3 | u_part3 into slice 3 |

Setup has at least 99.7 ps on every hop. Hold is the risk, and on these layouts the router's extraction reads it
optimistically on the base slices. Sign-off's timing at FF, which keeps the worst path of each endpoint, reads
`u_base_slice_p2[1]` into `u_base_slice_p2[2]` at +1.3 ps, 25.0 ps less than the router's +26.3 ps above, and
this is the worst hold of the whole top. The top's ECO stage, which extracts as sign-off does, read the same
+1.3 ps, which is above its 1 ps margin, and changed nothing. Sign-off reads `u_base_slice_p3[1]` into
`u_base_slice_p3[2]` at +20.3 ps (router +38.7 ps) and `u_hap_slice_p0[0]` into `u_merge` at +31.1 ps (router
+32.9 ps), all from release 1.1's sign-off. A hop into an endpoint whose worst path starts elsewhere is not shown
there. The flat sessions, with the partitions' routed netlists, agree with the views to 2.5 ps.

**Cells by origin** (`make block-figures` at a47b4c1, placed cells of the ECO stage's DEF).

| Origin | Partition | Top |
|---|---|---|
| logic from synthesis | 62,904 | 26,694 |
| scan cells (lockup latches, hop buffers) | 924 (8, 916) | 129 (9, 120) |
| clock tree | 1,402 | 472 |
| hold buffers | 783 | 2,621 |
| other repair (rebuffering, port buffers, tie cells, remapping) | 5,661 | 3,790 |
| placed logic | 71,674 | 33,706 |
| estimate of the requirements | 60,000 | 32,000 |
| deviation | +19.5% | +5.3% |
| physical only: taps, fill | 5,123, 268,206 | 5,186, 632,226 |

Synthesis alone gives 63,427 cells at the partition (+5.7% on the estimate) and 26,760 at the top (-16.4%), and
523 of the partition's synthesized cells and 66 of the top's no longer appear under their names after layout.
Synthesis keeps every register under its own name and polarity, which equivalence and sign-off's register
matching need, at a cost in cells that we have not measured. The approved list saves 3,623 cells at the partition
and adds 1,045 at the top, but adds area at both (above). The rest of the deviation is layout repair. Release 1.1
removed most hold buffers at their causes ([r18](runs/r18_release_1_1.rst)), so rebuffering is now the largest
share, with 4,910 cells at the partition and 2,858 at the top (`make hold-buffers`, which breaks the added buffers
down by class of end pin). Sign-off counted 279,720 synthesized cells in all levels, buffers and ties aside
(63,246 a partition and 26,736 at the top), against the 272,000 of the requirements (from release 1.1's
sign-off).

## Building and testing

The project needs the installed ASAP7 platform (`FLOW_HOME`), the synthesis, layout, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), Verilator, Python 3 with pytest, sby with Yices and Z3
for the proofs, and the `signoff`
command, which is the project's sign-off and checks what the build makes.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the macro model test, the approved-cell checks, both benches with the port probes
(`tb/run_bench.sh`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, synthesis and layout of both levels at full size as far as they go,
`signoff run --early` on each placed layout, and the project's own checks of withdrawn cells, SLVT share,
floorplan and scan, the routed-level check (`make check-route`), the scan shift run through every chain
(`make scan-shift`), flat timing across the levels (`make flat-timing`) and the clock report (`make clock-report`),
each with failing cases of its own. For the early-drop ECO it runs `signoff run --only lock,design,bench` on the
partition's ECO configuration, the four-state runs of the patched benches, both benches' run lists and the
long-chain run on the patched copy (`make early-drop-bench`), release 1.1's RTL on the new cases, which must fail,
the ECO stage on release 1.1's routed partition through routing, equivalence of its netlist with the patched RTL,
the project's checks on the ECO's files, and `signoff run --early` on the ECO partition's DEF. For the
bridge-reset ECO it runs `signoff run --only lock,design,bench` on the top's ECO configuration, the bridge's unit
bench on the patched copy and on release 1.2's bridge, which must fail (`make bridge-reset-unit`, `make
bridge-reset-release-1-2`), the four-state runs, the ECO stage on release 1.1's routed top, equivalence, the
project's checks on the ECO's top, and `signoff run --early` on the stage's DEF. `make ci` runs its
steps `CI_JOBS` (8) at a
time, each waiting only for what it reads, and prints each step's output whole when the step ends. `make proofs`, also in `make ci`, runs the sby proofs that the read store, dispatchers and band slices lose no beat and that partition mutants 93 and 111 and top mutant 99 change no output, each beside a seeded fault that must fail. `make synth-partition`, `make synth-top` and the layout stages (`make place-partition`,
`make route-top`, `make eco-top` and so on) build single steps into `build/`. Each level's last stage is an ECO on
its routed database (`flow/eco.tcl`, set up by `flow/LEVEL/eco.tcl`). It extracts the layout as sign-off does,
times both modes at SS and FF, and mends any setup, hold, slew or capacitance miss below its margins by a Vt swap,
a resize or a hold buffer, and writes what it changed. The GDS, hand-off views and checks read its database.
`make signoff` builds release 1.1, applies the early-drop ECO to the partition (`eco/early_drop.mk`) and the
bridge-reset ECO to the top (`eco/bridge_reset.mk`), and runs sign-off and the project's checks on the partition's
early-drop configuration and the top's bridge-reset configuration, the partition first. `make signoff-1.1` signs off release 1.1's own
configurations and adds the gate-level run of the port probes (`make gate-probe`) to the project's own checks.
`make signoff SIGNOFF_FLAGS=--record` records a layout's figures in `runs/signoff.csv`, and a later run with
`SIGNOFF_FLAGS=--release` signs off a release against them. `make hold-buffers` (`HOLD_STAGE=cts` for
the clock-tree stage) gives each level's hold buffers by class of end pin, and `make hold-margins` measures how far
the clock-tree and route stages' wire estimates read hold from extracted timing, by class and corner. The failing
cases of both run in `make ci`.

## Hand-off package

`make handoff` builds whatever is out of date and writes the views that the chip's integration takes, for
`lre_partition` and for `lre_top` alike, into `build/LEVEL/`:

| File | Content |
|---|---|
| `LEVEL.gds` | layout, with the kit's cell layouts merged in (the SRAMs are empty cells, since the kit ships them as LEF alone) |
| `LEVEL.lef` | abstract |
| `LEVEL.def` | routed layout, from the ECO stage |
| `LEVEL.v`, `LEVEL.pg.v` | routed netlist without and with supply connections |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | timing models at SS, TT and FF (estimates, since the SRAMs have typical-only views) |
| `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | parasitics extracted at each corner |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode as sign-off reads them |
| `LEVEL.scan` | scan chains: clock, scan_in and scan_out ports, length, inversion, lockup latches and order |

`build/handoff.sha256` lists the sha256 of every one of these files, and `cd build && sha256sum -c
handoff.sha256` checks a copy. Its second line gives the commit that was checked out when it was written, marked
dirty when the tree held uncommitted changes, so the package should be written from a committed tree.

The top's abstract, timing models, constraints and scan description are also committed in
[views/lre_top](views/lre_top/README.rst). After a new layout of the top, `make refresh-views` rebuilds them and
copies them there, and the change is committed with the layout. Sign-off's rebuilt check at both levels fails
while the committed views differ from the build's.

Release 1.3's package is built under `build/eco/`: the partition's files are the early-drop ECO's in
`early_drop/lre_partition/`, named as above, and the top's are the bridge-reset ECO's in `bridge_reset/lre_top/`,
where the GDS holds the early-drop partition and the timing models and parasitics follow its views. `make
bridge-reset-handoff` writes their manifest, `build/eco/bridge_reset/handoff.sha256`, whose paths count from
`build/eco`, and `make bridge-reset-refresh-views` copies the top's committed views into
[views/bridge_reset](views/bridge_reset/README.rst), which the top's ECO configuration compares. `views/lre_top`
keeps release 1.1's and `views/early_drop` release 1.2's.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification and the design review |
| `eco/` | the early-drop ECO of release 1.2 (its patch, its make rules and release 1.1's failing cases) and the bridge-reset ECO of release 1.3 (its patch and make rules) |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top level, `models/` simulation models of the macros |
| `model/` | the Python reference model, the test-case generator and the cycle model of the build |
| `tb/`, `tests/` | the two benches and their test plan, the cases, and the project's own tests |
| `constraints/` | one SDC per level, covering the `func` and `shift` modes |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and ECO scripts, and the project's checks |
| `tools/` | the tools' command lines, the synthesis script and notes on the tools |
| `signoff/` | sign-off configurations, the specification's limits, and the pending list |
| `runs/` | the runs table, run records and layout pictures |
| `views/` | the top's committed abstract, timing models, constraints and scan description of release 1.1 (`lre_top`, from `make refresh-views`), release 1.2 (`early_drop`, from `make early-drop-refresh-views`) and release 1.3 (`bridge_reset`, from `make bridge-reset-refresh-views`) |

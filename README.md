# Arno-LRE local reassembly engine

Arno-LRE is one of the eight local reassembly engines of a somatic variant-calling accelerator. It takes the
reads of an active region on a 256-bit AXI4-Stream, builds a de Bruijn graph of their k-mers in one of four
partitions, prunes weak edges, and returns either a cycle flag or up to eight best-scoring haplotypes on a
128-bit AXI4-Stream. It is built on ASAP7 at 1.15 GHz as a top level `lre_top` holding four copies of the
hardened partition `lre_partition`, with 70 SRAMs in all.

![The routed top level with its four partitions](runs/lre_top_route.png)

## Targets and results

The design is not signed off, and no whole sign-off run has been made yet. Figures come from the runs named beside
them; layout figures are the flow's own timer on typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| k-mer insertions per lane and build cycle, lowest partition | at least 650 permille | 662 (top bench), 694 (partition bench), commit 1e60979 | `signoff run --only bench`, [build rate](runs/r02_build_rate.rst) |
| 11-cycle k-mer latency | every k-mer without conflict or probe | within 10 cycles on the benches' traffic | latency assertion in every bench run |
| SRAMs | 70 | 70 (16 a partition, 6 at the top) | synthesis |
| Cells | about 60,000 a partition, 32,000 at the top, 272,000 in all | 63,919 and 26,248 synthesized, 282,000 in all; 76,723 and 39,530 routed | [first synthesis](runs/r01_first_synthesis.rst), [layout](runs/r03_layout.rst) |
| Outline | 5:1 | 1059.7 x 212.0 um, 5.000:1 | [layout](runs/r03_layout.rst), commit e499d83 |
| Withdrawn cells | 0 in every netlist | 0 in every netlist and DEF built | `make check-cells` |
| SLVT share | at most 35% a level | 0% | `make check-cells` |
| Setup at SS, 870 ps | met at sign-off | partition +24.0 ps (whole sign-off, commit 59f5f8a); top met in func, -783 ps on the scan return in shift at commit 93f50c1, since restitched (+582 ps on the flow's own extraction, not yet in sign-off) | [partition](runs/r06_partition_pass_top_ir.rst), [top](runs/r05_top_signoff.rst) |
| Hold at SS and FF | met at sign-off | partition +8.9 ps at FF (sign-off's slack check); top -8.2 ps at FF on one slice hop | same |
| Router violations | 0 | 0 at both levels | [layout](runs/r03_layout.rst) |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 26 and 17, top 28 and 16 | `signoff run --only mutants` |
| Static IR drop (estimate) | 1.0% partition, 2.0% top | partition 0.97%, top 1.47% (commit 78dcfd1) | [IR runs](runs/r06_partition_pass_top_ir.rst) |
| Line and branch coverage | 90% | partition 99.6% and 98.4% | [partition](runs/r04_partition_signoff.rst) |
| Sign-off | SIGNOFF PASS at both levels | partition: every check but record passed at commit 59f5f8a, and record's row is removed; top FAIL, open items in `signoff/pending` | [partition](runs/r06_partition_pass_top_ir.rst) |

## Status

Done: the specification and reference model, the RTL of both levels at full size (`LANES` = 4), both benches
passing every run with the mutant check's bars met, both levels through detailed routing on the 5:1 floorplan
with scan stitched, the partition's timing views, the GDS and hand-off views of both levels, and equivalence of both
routed netlists to the RTL. The partition's whole sign-off passed every check but record, whose pending row is
now removed; a run to confirm PASS has not finished. The top's chains now return west through its own flops, its
hold is repaired with 15 ps in hand, and its grid brings the IR drop to 1.47%, but no whole sign-off of the top
has run on this layout, so its open items stay in `signoff/pending`. The project's own scan shift run, flat timing
and clock report pass on the hand-off views of this session's build. The RTL is not frozen yet: the outline is
derived in the plan, and the freeze waits for a whole sign-off of the top.

## Building and testing

The project needs the installed ASAP7 platform (`FLOW_HOME`), the synthesis, layout, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), Verilator, Python 3 with pytest, and the `signoff`
command, which is the project's sign-off and checks what the build makes.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the macro model test, the approved-cell checks, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, synthesis and layout of both levels at full size as far as they go,
`signoff run --early` on each placed layout, and the project's own checks of withdrawn cells, SLVT share,
floorplan and scan, the routed-level check (`make check-route`), the scan shift run through every chain
(`make scan-shift`), flat timing across the levels (`make flat-timing`) and the clock report (`make clock-report`),
each with failing cases of its own. `make synth-partition`, `make synth-top` and the layout stages (`make place-partition`,
`make route-top` and so on) build single steps into `build/`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification and the design review |
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top level, `models/` simulation models of the macros |
| `model/` | the Python reference model, the test-case generator and the cycle model of the build |
| `tb/`, `tests/` | the two benches and their test plan, the cases, and the project's own tests |
| `constraints/` | one SDC per level, covering the `func` and `shift` modes |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and ECO scripts, and the project's checks |
| `tools/` | the tools' command lines, the synthesis script and notes on the tools |
| `signoff/` | sign-off configurations, the specification's limits, and the pending list |
| `runs/` | the runs table, run records and layout pictures |

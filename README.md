# Arno-LRE local reassembly engine

Arno-LRE is one of the eight local reassembly engines of a somatic variant-calling accelerator. It takes the
reads of an active region on a 256-bit AXI4-Stream, builds a de Bruijn graph of their k-mers in one of four
partitions, prunes weak edges, and returns either a cycle flag or up to eight best-scoring haplotypes on a
128-bit AXI4-Stream. It is built on ASAP7 at 1.15 GHz as a top level `lre_top` holding four copies of the
hardened partition `lre_partition`, with 70 SRAMs in all.

![The routed top level with its four partitions](runs/lre_top_route.png)

## Targets and results

Both levels are signed off: `make signoff`, run from a clean checkout of commit cb4cda9, rebuilt them to GDS,
passed the project's own checks and gave SIGNOFF PASS for the partition and for the top. Figures come from the
runs named beside them. The SRAMs have typical-only views, so timing, power and IR figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| k-mer insertions per lane and build cycle, lowest partition | at least 650 permille | 662 (top bench), 694 (partition bench) | make signoff at cb4cda9 |
| 11-cycle k-mer latency | every k-mer without conflict or probe | within 10 cycles on the benches' traffic | latency assertion in every bench run |
| SRAMs | 70 | 70 (16 a partition, 6 at the top) | synthesis |
| Cells | about 60,000 a partition, 32,000 at the top, 272,000 in all | 63,427 and 26,324 synthesized, 279,284 in all levels at sign-off | make signoff at cb4cda9 |
| Outline (frozen) | 5:1 | top die 1059.696 x 211.950 um (5.000:1), partition core 208.224 x 189.540 um | pinned in the floorplan scripts, commit e60991d |
| Withdrawn cells | 0 in every netlist | 0 in every netlist and DEF built | `make check-cells` |
| SLVT share | at most 35% a level | 0% | `make check-cells` |
| Setup at SS, 870 ps | met at sign-off | partition +24.0 ps, top +38.6 ps | [make signoff at cb4cda9](runs/r08_clean_signoff.rst) |
| Hold at SS and FF | met at sign-off | partition +8.9 ps, top +5.8 ps after the ECO (-0.14 ps before it, [r07](runs/r07_both_levels_signoff.rst)) | same |
| Router violations | 0 | 0 at both levels | route stage reports, `make check-route` |
| DRC beyond a stock block | none | none at either level (88 of 440 and 467 of 2332 windows) | same |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 30 and 17, top 29 and 19 | function checks at commit e3ce0d7 |
| Static IR drop (estimate) | 1.0% partition, 2.0% top | partition 0.97%, top 1.47% | make signoff at cb4cda9 |
| Line and branch coverage | 90% | partition 99.6% and 98.4%, top 99.6% and 98.7% | function checks at commit e3ce0d7 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | make signoff at cb4cda9 |

## Status

The RTL is frozen at commit e60991d, and the floorplan scripts stop if the derived outline moves. Both levels
are built from a clean checkout to GDS and hand-off views in about ten minutes (`make gds handoff`). The top's
layout ends in an ECO stage that swaps one launching flop to RVT, which mends a 0.14 ps hold miss that sign-off's
parasitics found. `make signoff` in a clean clone of commit cb4cda9 gave SIGNOFF PASS at both levels, with the
project's own checks passing, in 3 h 25 min. Since then only benches and cases changed, and their checks passed
again at commit e3ce0d7. The mutant survivors of both levels are listed with their reasons in
[tb/README.rst](tb/README.rst).

`signoff/pending` keeps two of the project's own items open. The top bench's ten runs take 58 to 71 s on a busy
machine, over the 40 s that sign-off advises, and a profile puts most of that in the design's per-entry clock
gates, so the aim needs an RTL change after the freeze. A dispatcher once lost two beats in an early unit run
and has not done so since.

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
`make route-top`, `make eco-top` and so on) build single steps into `build/`. The top's last stage is an ECO on its routed
database (`flow/lre_top/eco.tcl`), which the GDS, hand-off views and checks read.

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

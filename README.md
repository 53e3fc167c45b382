# ecr_router

`ecr_router` is the expert-choice router of an MoE accelerator. It takes the
BF16 gate probabilities of a 512-token batch over 64 experts, lets each expert
choose up to 16 tokens, keeps at most k experts for each token, renormalizes the
kept scores into BF16 combine weights and holds the combine weights and the
per-expert gather lists until the expert tiles read them over two AXI4-Stream
ports. It is built in ASAP7 at 1.35 GHz (740.7 ps) as four hardened partitions
(`ecr_partition`, `u_part0` to `u_part3`, 8 SRAMs each) and a top with 10 SRAMs,
with staggered-clock scan and memory BIST.

![Placed top: four partitions in a row over the strip of the top's logic and SRAMs](doc/images/ecr_router_placed.png)

The picture is the placed top of run top-p14, drawn by `make top-image` and
scaled down.

## State

The RTL, the reference model, the testbench, the constraints by mode and the
layout flow of both levels through placement are in place. Nothing is routed
yet, so the design is **not signed off**: no clock tree, routing, GDS or full
sign-off run exists, and the figures below are from placement with ideal
clocks. The list of what the sign-off command still fails is
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Batch time, sustained workload | at most 1,100 cycles | 1,038 cycles | bench `test=workload`, sign-off bench check |
| Setup at SS after placement, partition | worst slack at least -37 ps | +31.6 ps (top-k loop +42.2 ps) | part-p09 |
| Setup at SS after placement, top | worst slack at least -37 ps | +65.2 ps func and capture, +161.6 ps shift | top-p14 |
| Partition size at first synthesis | 68,000 cells planned | 56,497 cells at `TOPK_UNITS` = 16 | part-s02 |
| Top size at first synthesis | 30,000 cells planned | 30,003 cells | top-p14 |
| SLVT share | at most 28% of cells | 7.3% partition, 6.0% top | part-p09, top-p14 |
| Partition utilization | 62% after routing | 59.8% after placement | part-p09 |
| Static drop, partition | 0.4% of 0.7 V (2.8 mV) | 0.75 mV (99th percentile, estimate) | part-p09 |
| Static drop, top | 2.0% | 1.30% VDD, 1.24% VSS (estimate) | top-p14 |
| Line and branch coverage | 90% | 99.0% lines, 97.1% branches | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% and 60% at the top (open) | sign-off mutants check |
| Hold buffers, clock slew, shift phases, routed IR | see the specification | not measured yet | |

Sixteen top-k units give 56,500 cells a partition, short of the planned 68,000.
`TOPK_UNITS` stays at 16, which is the top of its range, so the corrected
planned size of a partition is about 56,500 cells. Nothing is padded and no
function is cut.

The drop figures are estimates at placement: the partition's uses an assumed
activity of 0.2, and the top's prices each partition at 50 mW and each SRAM at
2 mW. SRAM timing rests on the kit's typical-only SRAM views and is an estimate
too.

## Running it

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, Verilator, Python 3 and the installed sign-off command `signoff`,
which is the project's sign-off. The synthesis, layout, simulation and
equivalence tools, their versions and which of them runs each step are listed
in [tools/README.rst](tools/README.rst).

The test command is:

    make ci

It runs the unit benches, the testbench, sign-off's function checks (lock,
design, bench, coverage and mutants) at both levels, the layout of both levels
through placement, the project's floorplan and scan check, the shift
simulation through all 40 chains of the placed netlists, `signoff run --early`
on each placed level and the equivalence proof of each placed netlist.
Each step's log is in `build/ci/`.

Other targets: `make partition-place`, `make top-place`, `make bench`,
`make unit`, `make check-floorplan`, `make help`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: data flow, units, floorplan, clocking and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, ring registers, resets and test modes |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and what covers each |
| [doc/partition_budgets.rst](doc/partition_budgets.rst) | the partition's port budgets |
| [doc/verification.rst](doc/verification.rst) | the model, the testbench and its runs |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | the run table and the records of the runs that decided something |

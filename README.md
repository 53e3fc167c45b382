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

The picture is the placed top of run ci-top-5aff5ca, drawn by `make top-image` and
scaled down.

## State

The RTL, the reference model, the testbench, the constraints by mode and the
layout flow of both levels through placement are in place and run in CI. Both
levels have also been taken through the clock tree and routing in trial runs
outside CI. The partition's routed trial meets setup and hold in every mode
and corner by sign-off's own slack check; the top's routed trial misses setup
and has too many hold cells. No full sign-off run exists yet, so the design is
**not signed off**. `signoff/pending` lists what the sign-off command still
fails when it is run, and is empty at this commit because only the function
checks and the early checks have run.

Figures from placement come from the CI rehearsal of commit 5aff5ca (runs
ci-part-5aff5ca and ci-top-5aff5ca), with ideal clocks at SS. Routed figures
come from the trial runs part-r02 and top-r01, which took the same placements
through the later stages committed in fa431b2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Batch time, sustained workload | at most 1,100 cycles | 1,038 cycles | bench `test=workload` |
| Setup at SS after placement, partition | worst slack at least -37 ps | +31.6 ps (top-k loop +42.2 ps) | ci-part-5aff5ca |
| Setup at SS after placement, top | worst slack at least -37 ps | +48.8 ps func and capture, +137.3 ps shift | ci-top-5aff5ca |
| Setup and hold after routing, partition | met at SS, TT and FF in every mode | setup +28.7 ps at SS, hold +7.0 ps at FF (sign-off slack check) | part-r02 |
| Setup and hold after routing, top | met at SS and FF in every mode | setup -120.7 ps at SS, shift hold -477.8 ps at SS (open) | top-r01 |
| Partition size at first synthesis | 68,000 cells planned | 56,497 cells at `TOPK_UNITS` = 16 | part-s02, ci-part-5aff5ca |
| Top size at synthesis | 30,000 cells planned | 31,212 at the first synthesis, 30,963 now | top-s01, ci-top-5aff5ca |
| SLVT share | at most 28% of cells | 7.3% partition, 6.1% top after placement; 6.1% partition routed | ci-part-5aff5ca, ci-top-5aff5ca, part-r02 |
| Hold buffers | under 7% of cell area | 2.23% partition; 12.3% top (open) | part-r02, top-r01 |
| Partition utilization | 62% after routing | 60.6% | part-r02 |
| Clock slew at register pins, TT | at most 60 ps | 32.3 ps partition | part-r02 |
| Static drop, partition | 0.4% of 0.7 V (2.8 mV) | 0.75 mV (99th percentile, estimate at placement) | part-p09 |
| Static drop, top | 2.0% | 1.30% VDD, 1.24% VSS (estimate at placement) | top-p14 |
| Line and branch coverage | 90% | 99.0% lines, 97.1% branches | sign-off coverage check |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 90% and 70% | sign-off mutants check |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | passes | sign-off mutants check |
| Shift phases, IR for both workloads, full sign-off | see the specification | not measured yet | |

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
Each step's log is in `build/ci/`. A rehearsal of CI in a clean clone of commit
fa431b2, with an empty `HOME`, passed all 14 steps in 42 minutes, 30 of them in
sign-off's mutant checks.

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
| [doc/scan.rst](doc/scan.rst) | the scan chains and the shift simulation |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | the run table and the records of the runs that decided something |

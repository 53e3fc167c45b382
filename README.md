# ecr_router

`ecr_router` is the expert-choice router of an MoE accelerator. It takes the
BF16 gate probabilities of a 512-token batch over 64 experts, lets each expert
choose up to 16 tokens, keeps at most k experts for each token, renormalizes the
kept scores into BF16 combine weights and holds the combine weights and the
per-expert gather lists until the expert tiles read them over two AXI4-Stream
ports. It is built in ASAP7 at 1.35 GHz (740.7 ps) as four hardened partitions
(`ecr_partition`, `u_part0` to `u_part3`, 8 SRAMs each) and a top with 10 SRAMs,
with staggered-clock scan and memory BIST.

![Routed top: four partitions in a row over the strip of the top's logic and SRAMs](doc/images/ecr_router_routed.png)

The picture is the routed top of run top-r04, drawn by
`make top-image TOP_STAGE=6_final`.

## State

Both levels are routed, streamed to GDS and run through the whole sign-off
command. The partition is **signed off** (SIGNOFF PASS, run part-r03). The top
is **not signed off**: its sign-off run passes 27 checks, leaves hold on
input-port paths open as `signoff/pending` lists it, and fails the mutant check
because that check's proofs were killed for want of memory beside the drc
check; alone, as CI runs it, the mutant check passes (run top-r04). The layout figures
below come from commit df26893, the partition's from 1435569.

The RTL is frozen at commit cb54675. From there on an RTL change needs a
reason from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Batch time, sustained workload | at most 1,100 cycles | 1,038 cycles | sign-off bench check |
| Setup and hold, partition, every mode at SS, TT and FF | met | setup +29.9 ps at SS, hold +8.1 ps at FF | part-r03 |
| Setup, top, every mode at SS, TT and FF | met | met in every mode and corner (sign-off slack check) | top-r04 |
| Hold, top, every mode | met | **open**: input-port paths miss by up to 13.6 ps (func), 14.6 ps (capture) and 21.0 ps (shift) at FF | top-r04 |
| Static drop, partition | 0.4% | 0.24% functional, 0.04% shift workload | part-r03 |
| Static drop, top | 2.0% | 1.93% VDD, 1.89% VSS functional workload; 1.91% shift workload | top-r04 |
| Hold cells | under 7% of the block's cell area | 3.47% of the block (2.26% partition, 10.41% of the top's own) | part-r03, top-r04 |
| SLVT share | at most 28% of the block's cells | 7.9% | part-r03, top-r04 |
| Partition utilization after routing | 62% | 60.6% | part-r03 |
| Shift phases at the flops, SS and FF | skew within 120 ps, spacing 2.5 ns within 250 ps | phase 0 skew 85.4 ps, spacings 2,325 to 2,657 ps | `make flat-timing`, top-r04 |
| Memory test of all 42 SRAMs, final netlists | every SRAM tested | 42 tested, every word written and read, STATUS 0x0001 | `make memory-test`, top-r04 |
| Line and branch coverage | 90% | 99.1% lines, 98.4% branches | part-r03 |
| Partition size at first synthesis | 68,000 cells planned | 56,497 cells at `TOPK_UNITS` = 16 | part-s02 |
| Top size at synthesis | 30,000 cells planned | 30,963 | sign-off size check |

Sixteen top-k units give 56,500 cells a partition, short of the planned 68,000.
`TOPK_UNITS` stays at 16, which is the top of its range, so the corrected
planned size of a partition is about 56,500 cells. Nothing is padded and no
function is cut.

SRAM timing and power rest on the kit's typical-only SRAM views, so every
figure that involves an SRAM path or SRAM power is an estimate.

### What is open

- Hold on the top's input ports (`act_in`, `ing_data`, `cw_tready`,
  `gl_tready`). The ports' minimum budget of 0 counts from the mean clock
  arrival of the top's registers, whose tree reaches about 530 ps at SS, and
  the 5% derates then open a gap of about 55 ps at FF between the reference
  register and the capturing one. The same paths are within a few ps of their
  setup budget at SS, so hold delay on them costs setup. Three attempts and
  their figures are in runs/top-r02.rst and runs/top-r03.rst.
- The mutant check at the top runs out of memory inside the full sign-off run
  on this 47 GB machine (its proofs exit -9) and passes when run alone.
- Shift mode makes that gap wider, because the top's registers take phase 0
  through the core clock mux and six delay buffers that match partition 0.
- A build of the top with `TOP_BUILD` pointing at another folder gave another
  clock tree from an equal placed database, while a clean clone of the
  repository rebuilt the routed top exactly. The cause was not found.
- The project's one-corner route report reads the capture-mode setup of the
  `gl_tready` paths a few ps lower than sign-off, because it picks another
  reference register for the port budgets.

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
through placement, the clock tree, routing and the final stage, the route
reports, the routed check (`make routed-check`: router violations and slack of
every mode and corner, hold cells, SLVT share and utilization, against the
misses that `signoff/pending` lists, and a check on spoiled reports), the
floorplan and scan checks, the shift simulation through all 40 chains of the
placed netlists, `signoff run --early` on each placed level and the equivalence
proof of each placed netlist. Each step's log is in `build/ci/`.

The whole sign-off is

    make signoff

which runs `signoff run` in full at both levels, each again with the shift
workload for power and drop (the variant `-shift`), then the routed check,
flat timing across the hierarchy with the shift-phase measurement
(`make flat-timing`), the memory test on the final netlists
(`make memory-test`) and the shift simulation on the final netlists
(`make scan-shift-final`), each with its bad inputs. It takes about an hour and
a half, most of it in the sign-off runs.

Other targets: `make partition-final`, `make top-final`, `make help`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: data flow, units, floorplan, clocking and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, ring registers, resets and test modes |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and what covers each |
| [doc/partition_budgets.rst](doc/partition_budgets.rst) | the partition's port budgets |
| [doc/verification.rst](doc/verification.rst) | the model, the testbench and its runs |
| [doc/scan.rst](doc/scan.rst) | the scan chains and the shift simulation |
| [doc/flat_timing.rst](doc/flat_timing.rst) | flat timing across the partitions and the shift phases |
| [doc/memory_test.rst](doc/memory_test.rst) | the memory test on the final netlists |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | the run table, sign-off figures (runs/signoff.csv) and run records |

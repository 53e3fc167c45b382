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

The picture is the routed top of run top-r05, drawn by
`make top-image TOP_STAGE=6_final`. The routed partition of run part-r04,
drawn by `make partition-routed-image`, is in
[doc/images/ecr_partition_routed.png](doc/images/ecr_partition_routed.png).

## State

This is **release 1.0**, signed off at commit 9cf6486. `make signoff` with the
release bars, run in a clean clone of that commit, rebuilt both levels to GDS
and gave SIGNOFF PASS at both (run release-r01): the partition with 28 checks
passed, the top with 30. The variants with the shift workload passed power and
drop, and the project's own checks passed on the same layouts (shift-phase
timing across the hierarchy, the memory test of all 42 SRAMs and the shift
simulation of all 40 chains on the final netlists, the routed check and the
scan toggle rate). The routed layouts are byte for byte those of runs part-r04
(layout of commit 7376623) and top-r05 (layout of commit beafda4), and every
recorded figure of those runs was measured again equal. Both die areas meet
the specification's goals. The figures below come from those runs; the
records are in runs/.

The RTL is frozen at commit cb54675. From there on an RTL change needs a
reason from a report, a review or a failing test. None was made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Batch time, sustained workload | at most 1,100 cycles | 1,038 cycles | top-r05 (sign-off goals) |
| Setup, partition, every mode, SS / TT / FF | met | +32.7 / +143.4 / +198.7 ps (func and capture); shift +4,937 ps at SS | part-r04 |
| Hold, partition, every mode, SS / TT / FF | met | +16.9 / +10.1 / +4.1 ps (worst of all modes) | part-r04 |
| Setup, top, every mode, SS / TT / FF | met | +21.4 / +118.9 / +164.3 ps (func and capture); shift +82.8 ps at SS | top-r05 |
| Hold, top, every mode, SS / TT / FF | met | +10.1 / +7.6 / +0.2 ps (worst of all modes) | top-r05 |
| Input-port budgets of the top | as sign-off reads them | met in every mode and corner, worst `act_in[171]` hold at FF +0.16 ps | top-r05 |
| Clock slew at the register pins, TT | at most 60 ps | 26.7 ps partition, 28.9 ps top | part-r04, top-r05 |
| Port registers from the mean | within 37 ps | 18.6 ps partition, 19.0 ps top (SS) | part-r04, top-r05 |
| Bus crossing latency | at most 7 cycles | 6 cycles, checked every cycle by the testbench | top-r05 (sign-off bench) |
| Static drop, partition | 0.4% | 0.23% functional, 0.035% shift workload | part-r04 |
| Static drop, top | 2.0% | 1.92% VDD, 1.87% VSS functional; 0.43% VDD, 0.41% VSS shift workload | top-r05 |
| Drop of both levels at 1.25 times the power | 3% | 2.70% VDD, 2.61% VSS functional; 0.57% / 0.56% shift | drop-r01 |
| Hold cells | under 7% of the block's cell area | 2.81% of the block (2.09% partition, 7.21% of the top's own) | part-r04, top-r05 |
| SLVT share | at most 28% of the block's cells | 5.2% | part-r04, top-r05 |
| Partition utilization after routing | 62% | 61.1% | part-r04 |
| Partition die area | at most 35,000 um2 | 34,990 um2 (152.82 x 228.96 um) | part-r04 |
| Top die area | at most 198,500 um2 | 198,274 um2 (668.196 x 296.73 um) | top-r05 |
| Shift phase skew at the flops, SS / FF | within 120 ps | phase 0: 43.2 / 40.6 ps; phases 1 to 3: 28.4 / 22.6 ps | `make flat-timing`, top-r05 |
| Shift phase spacing, SS / FF | 2.5 ns within 250 ps | 2,277 to 2,652 ps / 2,380 to 2,593 ps (phase means) | `make flat-timing`, top-r05 |
| Scan data toggle rate of the shift workload | 50% on every chain | 0.500 to 0.501 of the shift pulses (each chain's quietest flop) | `make scan-toggle`, part-r04, top-r05 |
| Memory test of all 42 SRAMs, final netlists | every SRAM tested | 42 tested, STATUS 0x0001 | `make memory-test`, top-r05 |
| Shift simulation, final netlists | every chain | 40 chains, every bit checked, 0 errors | `make scan-shift-final`, top-r05 |
| Line and branch coverage | 90% | 99.2% lines, 97.4% branches (top); 99.1% / 98.4% (partition) | top-r05, part-r04 |
| Mutants caught, all / control | 85% / 70% | 90% / 70% top; partition 90% / 80% at the release, 93.3% / 85% with the testbench after it | release-r01, bench-r01 |
| Cells, partition | 68,000 planned | 56,285 logic cells, 63,828 placed | part-r04 |
| Cells, top | 30,000 planned | 29,972 logic cells, 44,193 placed | top-r05 |
| Cells in all | 4 x 68,000 + 30,000 planned | 255,112 logic cells | top-r05 |
| SRAMs | 42 | 32 in the partitions, 10 in the top | top-r05 |

The runs come from these commits: part-r04 from the layout of 7376623,
top-r05 from that of beafda4, drop-r01 from the figures of those two runs,
release-r01 from 9cf6486 (the same layouts, every recorded figure equal) and
bench-r01 from 1f02c86. runs/runs.csv lists every run with its commit.

Sixteen top-k units give 56,300 cells a partition, short of the planned 68,000.
`TOPK_UNITS` stays at 16, which is the top of its range. Nothing is padded and
no function is cut.

SRAM timing and power rest on the kit's typical-only SRAM views, so every
figure that involves an SRAM path or SRAM power, the drop included, is an
estimate. The SRAMs' power counts at least the specification's figures (3 mW
for a score-bank SRAM, 2 mW for a top SRAM when active, 0.2 mW when idle).

### What is open

- The top's sign-off run needs more memory than the machine's 47.2 GiB when
  the mutant check's two synthesis passes (16.7 and 17.0 GB) meet beside the
  command's own process (14.7 GB). The sign-off machine has a 32 GiB swap file
  for that case, and `make signoff` stops before the top's run when memory and
  swap come to less than 72 GiB. In release-r01 the passes ran apart and no
  swap was used (runs/memory-r02.rst).
- The shift variants of each level run the power and drop checks only, so
  their verdict is SIGNOFF PARTIAL. The other checks would read the same files
  as the level's full run.
- The testbench was strengthened after the release commit, so that two
  partition mutants that survived in release-r01 are now caught (see
  "Testbench after the release").
- CI takes 49 minutes, well inside its limit of 180 but above the 30 aimed
  at, and the top's mutant check is 23.5 minutes of it.
- The top's hold slack at FF on `act_in` is +0.16 ps in sign-off, against
  +9.7 ps in the project's route report of the same layout. The two extract
  the wires apart and so pick different reference registers for the port
  budgets. The margin is met but thin (runs/top-r05.rst).
- The spacing between phases 0 and 1 at SS is 2,277 ps between the phases'
  mean arrivals; between the earliest flop of phase 1 and the latest of
  phase 0 it is 2,242 ps, 8 ps short of 2,250 ps. The specification's figure
  is read at the phases' means, as the flat timing check judges it.
- The partition's SRAM clocks come 45 to 54 ps after the registers that write
  them at SS, where the clock tree step aims for about 50 ps ahead. SRAM setup
  and hold are met (runs/part-r04.rst).
- The flow leaves cells of the platform's dont-use list in the netlists (HB
  delay cells on purpose, small inverters and gates from the stock flow's
  repair), which pass every sign-off check (runs/cells-r01.rst).
- A build of the top with `TOP_BUILD` pointing at another folder gave another
  clock tree from an equal placed database in an earlier run (top-r03), while
  clean clones rebuild the routed top exactly. The cause was not found.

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
proof of each placed netlist. Each step's log is in `build/ci/`. In a clean
clone of commit 7141675, with an empty `HOME` and `CI=true` and nothing else on
the machine, `.ci/run` passed all 19 steps in 49 minutes (2,924 s), 23.5 of
them in the top's mutant check. The routed DEFs of both levels came out byte
for byte equal to those of runs part-r04 and top-r05.

The whole sign-off is

    make signoff

which builds both levels to GDS as CI does (`make signoff-layouts`; on a built
tree only the route reports run again), runs `signoff run` in full at both
levels, each again with the shift workload for power and drop (the variant
`-shift`), then the toggle rate of the shift workload on every chain
(`make scan-toggle`), the routed check, flat timing across the hierarchy with
the shift-phase measurement (`make flat-timing`), the memory test on the final
netlists (`make memory-test`) and the shift simulation on the final netlists
(`make scan-shift-final`), each with its bad inputs. The partition's sign-off
runs at 8 threads and the top's at 4 (`SIGNOFF_PART_CORES`,
`SIGNOFF_TOP_CORES`), one run at a time with nothing else beside them. Before
the top's run, `make signoff-memory` checks that memory and swap come to at
least 72 GiB (`SIGNOFF_TOP_MIN_GIB`, runs/memory-r02.rst).
`make signoff SIGNOFF_RELEASE=--release` applies the release bars, which
compare every figure with runs/signoff.csv; without it, each full run writes
its figures there (`--record`). In release-r01 the whole target took 2 hours
29 minutes after an 11-minute build of both layouts.

The views for chip integration are built by

    make handoff

after `make partition-final top-final`, into `build/handoff/`
([doc/handoff.rst](doc/handoff.rst)). It ran from the clean clone above in
26 s.

Other targets: `make partition-final`, `make top-final`, `make help`.

## Release

Release 1.0 is commit 9cf6486. Its sign-off is run release-r01
(runs/release-r01.rst), `make signoff SIGNOFF_RELEASE=--release` in a clean
clone of that commit:

    SIGNOFF PASS ecr_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecr_router: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's lock check found no locked limits beside the clone. The top's
run, which came after they were put there, compared both levels' limits files
and passed. The shift variants passed power and ir, and every own check of the
target passed. `make handoff` then built the hand-off views from the same
layouts in the same clone, in 40 s ([doc/handoff.rst](doc/handoff.rst)).

### Testbench after the release

Two partition mutants that survived in release-r01 can be seen at the block's
ports, so the testbench was strengthened at commit 1f02c86: the special run
sweeps the capacity from 1 to 16 over uniform batches, and the memory-test
runs require `ing_ready` high again within 2,600 core cycles of the apply.
Sign-off's function checks (bench, coverage, mutants and the gate-level runs
on both netlists) passed on it at both levels, and the partition's mutant
figures rose from 90% / 80% to 93.3% / 85% (run bench-r01). The layouts are
untouched, so the rest of release-r01 stands for this commit too. The five
partition survivors left change nothing that a port can show
([doc/verification.rst](doc/verification.rst), "Surviving mutants").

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
| [doc/handoff.rst](doc/handoff.rst) | the hand-off views and how they are built |
| [runs/](runs/) | the run table, sign-off figures (runs/signoff.csv) and run records |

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

The picture is the routed top of run top-r06, drawn by
`make top-image TOP_STAGE=6_final`. The routed partition of run part-r05,
drawn by `make partition-routed-image`, is in
[doc/images/ecr_partition_routed.png](doc/images/ecr_partition_routed.png).

## State

Release 1.0 is commit 9cf6486, signed off in run release-r01 (see
[Release](#release)). It stays as it is and can be rebuilt from that commit.

The main line carries the block's first revision after release 1.0, from the
same frozen RTL. Both levels were laid out again at commit 6daf21e (runs
part-r05 and top-r06), with these changes:

- Spare cells in the base layers of both levels: 92 clusters of twelve gates
  and a low tie in the partition (1.2% of its cell area) and 105 in the top
  (2.3%), listed with their locations from the routed databases by
  `make spare-list` (run spare-r01; specification, "Spare cells"). There are
  no spare flops, because a flop with its clock tied is an unclocked
  register, which the timer's setup check reports and the flat timing check
  fails.
- The four shift phases balanced at the flops. Delay buffers at the shift
  clock pins of partitions 1 to 3 bring each phase's mean within 19 ps of
  phase 0's at SS and 5 ps at FF, where phase 1 came 223 ps early before.
  Flat timing now also judges the worst pair of flops of each adjacent phase
  pair (run phases-r01).
- Routed wires read as sign-off extracts them, and before the constraints,
  in the route reports, the partition's views, every routed repair step and
  the hand-off. The top's route report and sign-off now agree within 0.1 ps,
  where top-r05's report read input-port hold at FF 9.5 ps better than
  sign-off. The input-port hold step delays an end with a buffer of its own,
  one at a time, within the end's setup at SS (run extract-r01).
- `make signoff` compares the locked limits first, and a release stops unless
  they were compared. At a release the shift workload runs every check.

Sign-off of those layouts, each with `--record`, one run at a time:

    SIGNOFF PASS ecr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecr_partition-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecr_router: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ecr_router-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check compared the locked limits in each, and both levels' shift
workloads ran every check, so the shift workload's drop lies inside a
SIGNOFF PASS at both levels. The project's own checks passed on the same
layouts, the scan toggle rate among them: flat timing with every phase's skew and every spacing, of the
means and of the worst flop pairs, at SS and FF; the routed check; the memory
test of all 42 SRAMs and the shift simulation of all 40 chains on the final
netlists; the spare-cell lists; each with its bad inputs.

**Release 1.1 is not declared yet.** Its run, `make signoff
SIGNOFF_RELEASE=--release` in a clean clone of the release commit, with the
locked limits beside it and the shift workload in full at both levels, and a
CI run on that commit are still to come.

The RTL is frozen at commit cb54675. From there on an RTL change needs a
reason from a report, a review or a failing test. None was made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Batch time, sustained workload | at most 1,100 cycles | 1,038 cycles | top-r06 (sign-off goals) |
| Setup, partition, every mode, SS / TT / FF | met | +24.9 / +144.0 / +206.5 ps (func and capture); shift +4,939 ps at SS | part-r05 |
| Hold, partition, every mode, SS / TT / FF | met | +18.2 / +14.8 / +8.2 ps (worst of all modes) | part-r05 |
| Setup, top, every mode, SS / TT / FF | met | +2.5 / +112.6 / +159.7 ps (func and capture); shift +87.1 ps at SS | top-r06 |
| Hold, top, every mode, SS / TT / FF | met | +20.7 / +13.7 / +4.1 ps (worst of all modes) | top-r06 |
| Input-port budgets of the top | as sign-off reads them | met in every mode and corner, worst `act_in[517]` hold at FF +4.1 ps; the route report reads the same | top-r06 |
| Clock slew at the register pins, TT | at most 60 ps | 25.7 ps partition, 32.8 ps top | part-r05, top-r06 |
| Port registers from the mean | within 37 ps | 20.2 ps partition, 19.2 ps top (SS) | part-r05, top-r06 |
| Bus crossing latency | at most 7 cycles | 6 cycles, checked every cycle by the testbench | top-r06 (sign-off bench) |
| Static drop, partition | 0.4% | 0.22% functional, 0.035% shift workload | part-r05 |
| Static drop, top | 2.0% | 1.92% VDD, 1.86% VSS functional; 0.42% VDD, 0.41% VSS shift workload | top-r06 |
| Drop of both levels at 1.25 times the power | 3% | 2.70% VDD, 2.61% VSS functional; 0.57% / 0.56% shift (release 1.0's layouts, not measured again) | drop-r01 |
| Hold cells | under 7% of the block's cell area | 2.96% of the block (2.13% partition, 7.98% of the top's own) | part-r05, top-r06 |
| SLVT share | at most 28% of the block's cells | 4.3% | part-r05, top-r06 |
| Partition utilization after routing | 62% | 61.6% | part-r05 |
| Partition die area | at most 35,000 um2 | 34,990 um2 (152.82 x 228.96 um) | part-r05 |
| Top die area | at most 198,500 um2 | 198,274 um2 (668.196 x 296.73 um) | top-r06 |
| Shift phase skew at the flops, SS / FF | within 120 ps | phase 0: 34.9 / 51.3 ps; phases 1 to 3: 31.2 / 24.8 ps | `make flat-timing`, top-r06 |
| Shift phase spacing, SS / FF | 2.5 ns within 250 ps | means 2,470 to 2,518 ps / 2,496 to 2,505 ps; worst flop pairs 2,439 to 2,549 ps / 2,463 to 2,540 ps | `make flat-timing`, top-r06 |
| Scan data toggle rate of the shift workload | 50% on every chain | 0.499 to 0.501 of the shift pulses (each chain's quietest flop) | `make scan-toggle`, part-r05, top-r06 |
| Memory test of all 42 SRAMs, final netlists | every SRAM tested | 42 tested, STATUS 0x0001 | `make memory-test`, top-r06 |
| Shift simulation, final netlists | every chain | 40 chains, every bit checked, 0 errors | `make scan-shift-final`, top-r06 |
| Spare cells | in the base layers, listed for a metal-only ECO | 1,104 in the partition, 1,260 in the top, all free | `make spare-list`, part-r05, top-r06 |
| Line and branch coverage | 90% | 99.2% lines, 97.4% branches (top); 99.1% / 98.4% (partition) | top-r06, part-r05 |
| Mutants caught, all / control | 85% / 70% | 90% / 70% top; 93.3% / 85% partition | top-r06, part-r05 |
| Cells, partition | 68,000 planned | 56,285 logic cells, 65,239 placed | part-r05 |
| Cells, top | 30,000 planned | 29,953 logic cells, 45,528 placed | top-r06 |
| Cells in all | 4 x 68,000 + 30,000 planned | 255,093 logic cells | top-r06 |
| SRAMs | 42 | 32 in the partitions, 10 in the top | top-r06 |

Runs part-r05 and top-r06 come from the layouts of commit 6daf21e, drop-r01
from the figures of runs part-r04 and top-r05 (release 1.0), and the own
checks were run on the layouts of 6daf21e. Later commits change documents,
records and make targets, and reorder two lines of the spare-cell step that
change no cell. runs/runs.csv lists every run with its commit.

Sixteen top-k units give 56,300 cells a partition, short of the planned 68,000.
`TOPK_UNITS` stays at 16, which is the top of its range. Nothing is padded and
no function is cut.

SRAM timing and power rest on the kit's typical-only SRAM views, so every
figure that involves an SRAM path or SRAM power, the drop included, is an
estimate. The SRAMs' power counts at least the specification's figures (3 mW
for a score-bank SRAM, 2 mW for a top SRAM when active, 0.2 mW when idle).

### What is open

- Release 1.1: the release run from a clean clone with the release bars, and
  CI on that commit.
- The top's setup slack at SS is +2.5 ps (top-r06), against +21.4 ps in
  release 1.0. The worst path runs between two registers of `u_merge`
  through buffers that the routed capture repair added for hold, which now
  sees the port budgets as sign-off does and pads more ends (hold cells
  7.98% of the top's cell area, 7.21% before). The setup step at SS stops at
  its 2 ps margin. The margin is met and thin (runs/top-r06.rst).
- The top's sign-off run needs more memory than the machine's 47.2 GiB when
  the mutant check's two synthesis passes (16.7 and 17.0 GB) meet beside the
  command's own process (14.7 GB). The sign-off machine has a 32 GiB swap file
  for that case, and `make signoff` stops before the top's run when memory and
  swap come to less than 72 GiB (runs/memory-r02.rst).
- CI took 49 minutes at commit 7141675, inside its limit of 180 but above the
  30 aimed at, and the top's mutant check is 23.5 minutes of it. It has not
  been timed again with the spare-cell step.
- The partition's SRAM clocks come 41 to 49 ps after the registers that write
  them at SS (route report of part-r05; 45 to 54 ps in part-r04), where the
  clock tree step aims for about 50 ps ahead. SRAM setup and hold are met.
- The flow leaves cells of the platform's dont-use list in the netlists (HB
  delay cells on purpose, small inverters and gates from the stock flow's
  repair), which pass every sign-off check (runs/cells-r01.rst).
- A build of the top with `TOP_BUILD` pointing at another folder gave another
  clock tree from an equal placed database in an earlier run (top-r03), while
  clean clones rebuild the routed top exactly. The cause was not found.
- The drop of both levels at 1.25 times the power (drop-r01) was not worked
  out again for the layouts of 6daf21e.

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
spare-cell lists of both routed levels (`make spare-list`, with its bad
inputs), the floorplan and scan checks, the shift simulation through all 40 chains of the
placed netlists, `signoff run --early` on each placed level and the equivalence
proof of each placed netlist. Each step's log is in `build/ci/`. In a clean
clone of commit 7141675, with an empty `HOME` and `CI=true` and nothing else on
the machine, `.ci/run` passed all 19 steps of that commit in 49 minutes
(2,924 s), 23.5 of them in the top's mutant check. The routed DEFs of both
levels came out byte for byte equal to those of runs part-r04 and top-r05.
The spare-cell step has been added since, and the whole of `.ci/run` has not
been rehearsed again; each of its layout and check steps passed on the build
of the layouts of record (runs part-r05 and top-r06).

The whole sign-off is

    make signoff

which compares the locked limits (`signoff lock`), builds both levels to GDS
as CI does (`make signoff-layouts`; on a built tree only the route reports run
again), runs `signoff run` in full at both levels, each again with the shift
workload (the variant `-shift`, power and drop only unless
`SIGNOFF_SHIFT_FULL=1`), then the toggle rate of the shift workload on every
chain (`make scan-toggle`), the routed check, flat timing across the hierarchy
with the shift-phase measurement (`make flat-timing`), the memory test on the
final netlists (`make memory-test`), the shift simulation on the final
netlists (`make scan-shift-final`) and the spare-cell lists
(`make spare-list`), each with its bad inputs. The partition's sign-off
runs at 8 threads and the top's at 4 (`SIGNOFF_PART_CORES`,
`SIGNOFF_TOP_CORES`), one run at a time with nothing else beside them. Before
the top's run, `make signoff-memory` checks that memory and swap come to at
least 72 GiB (`SIGNOFF_TOP_MIN_GIB`, runs/memory-r02.rst).
`make signoff SIGNOFF_RELEASE=--release` applies the release bars to both
levels' main runs, which compare every figure with runs/signoff.csv, stops at
once unless the lock comparison passed, and runs the shift workload in full;
without it, each run writes its figures there (`--record`). In release-r01 the whole target took 2 hours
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

To rebuild release 1.0, check out commit 9cf6486 in a clean clone and run
`make signoff-layouts` for the layouts alone, or
`make signoff SIGNOFF_RELEASE=--release` for its whole sign-off. Its make
targets and scripts are those of that commit, and its routed DEFs are those
of runs part-r04 and top-r05.

### Testbench after the release

Two partition mutants that survived in release-r01 can be seen at the block's
ports, so the testbench was strengthened at commit 1f02c86: the special run
sweeps the capacity from 1 to 16 over uniform batches, and the memory-test
runs require `ing_ready` high again within 2,600 core cycles of the apply.
Sign-off's function checks (bench, coverage, mutants and the gate-level runs
on both netlists) passed on it at both levels, and the partition's mutant
figures rose from 90% / 80% to 93.3% / 85% (run bench-r01). Its layouts were
those of release 1.0, so the rest of release-r01 stood for commit 1f02c86. The five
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

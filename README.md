# ecr_router

`ecr_router` is the expert-choice router of an MoE accelerator. It takes the
BF16 gate probabilities of a 512-token batch over 64 experts, lets each expert
choose up to 16 tokens, keeps at most k experts for each token, renormalizes the
kept scores into BF16 combine weights and holds the combine weights and the
per-expert gather lists until the expert tiles read them over two AXI4-Stream
ports. It is built in ASAP7 at 1.35 GHz (740.7 ps) as four hardened partitions
(`ecr_partition`, `u_part0` to `u_part3`, 8 SRAMs each) and a top with 10 SRAMs,
with staggered-clock scan and memory BIST. Release 1.2 adds two fields to the
control ring's STATUS word and mends two faults of the top's control, by a
change of metal alone on release 1.1's routed top.

![Routed top: four partitions in a row over the strip of the top's logic and SRAMs](doc/images/ecr_router_routed.png)

The picture is the routed top of run top-r06 (release 1.1), drawn by
`make top-image TOP_STAGE=6_final`. Release 1.2 differs from it in the wires
of 32 nets (see [Release 1.2](#release-12)). The routed partition of run part-r05,
drawn by `make partition-routed-image`, is in
[doc/images/ecr_partition_routed.png](doc/images/ecr_partition_routed.png).

## State

Release 1.1, commit e21c459, is the signed-off release (run release-r02,
`make signoff SIGNOFF_RELEASE=--release` in a clean clone of that commit,
with the locked limits beside it). Release 1.0, commit 9cf6486 (run
release-r01), stays as it is. Both can be rebuilt from their commits (see
[Release](#release)).

Release 1.2, a metal-only fix of release 1.1's routed top, is built from
commit d890549 and signed off at both levels with both workloads, but not
yet declared, because its release run (`make signoff
SIGNOFF_RELEASE=--release` in a clean clone of one commit) has not been made.
Run eco-r03 ran the steps of `make signoff` on its layouts in the project's
build, the partition's runs at commit 29e2055 and the top's at d890549, one
sign-off run at a time, each shift variant in full:

    SIGNOFF PASS ecr_partition: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecr_partition-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecr_router: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ecr_router-shift: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check compared the locked limits in every run, and the frozen check
was judged and passed at both levels against release 1.1's databases. The
project's own checks of `make signoff` passed on the same layouts with their
bad inputs: the scan toggle rate, the routed check, flat timing, the memory
test of all 42 SRAMs and the shift simulation of all 40 chains on the final
netlists, the spare-cell lists, the start's checksums and the changed masks.
`make handoff handoff-bad` passed too.

Run memory-r03 then made one whole `make signoff` call in a clean clone of
commit 8a8762c, on a machine of 47.2 GiB without swap, without the release
bars (so the shift variants judged power and drop alone). Its memory guard
added 25 GiB of swap first, and the call ended with exit 0 after 207
minutes:

    SIGNOFF PASS ecr_partition: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecr_router: 30 passed; not applicable: antenna, rebuilt, faults, record

Both shift variants' power and drop passed, every own check of the call
passed with its bad inputs, and every figure that the runs wrote equalled
runs/signoff.csv (runs/memory-r03.rst). CI passed on commit 7705233 in 57
minutes (3,426 s).

### Release 1.2

Release 1.2 changes release 1.1's routed top in metal alone, through its spare
cells, and keeps the partition as it is, because the function gained two
fields and two faults of the top were found:

- STATUS bit 9, APPLY_BUSY, tells the software when the control ring can take
  the next apply. Release 1.1 asked for 4 ring cycles between applies, which
  loses an apply in a chain of applies 4 or 5 cycles apart. An apply
  made after APPLY_BUSY has read 0 is always taken, and its one-shot bits act
  once (interface specification, "Control ring").
- STATUS bits 15 to 12, REVISION, give the block's metal revision, 1 in
  release 1.2 and 0 before, so that the software and the chip's test
  programme can tell the revisions apart. Each bit is drawn so that a later
  metal-only fix can set or clear it by moving one input.
- The memory test starts only while `ing_ready` is low. In release 1.1 a
  batch whose first beat came on the edge after batches were stopped was
  taken and then overwritten by the test, with no status bit to show it.
- The control ring's hold register loads on every edge that takes an apply,
  whatever the ring reset does on it. In release 1.1 a ring reset that
  asserted on that edge could leave part of the register at the old words
  while the request still rose, so the core took a mixed configuration.

Sign-off's shift workload now counts every SRAM as active, at the
specification's 3 mW in the partitions and 2 mW in the top, because the SRAM
clock gates take `scan_en` and the chip enables come from scan flops, so the
SRAMs are accessed while the chains shift. The block's shift power rose from
59.0 to 153.7 mW, and the drop of both levels at 1.25 times that power from
0.57% to 1.45% (run drop-r03). The layouts did not change for it.

Release 1.1's RTL, scripts and layouts are frozen, so the flow rebuilds release
1.1's routed databases, and `make eco-start` stops unless their checksums are
release 1.1's. The RTL changes and the tests' new values are patches in `eco/`
that `make eco-sources` applies to a copy. `make eco-patch` places 14 gates on
spares of four clusters beside the ring's flops and the memory-test control,
changes 32 nets and routes them again with no placement step. The fix changed the masks M2 to M7 and V1
to V6 (`make eco-masks`, from the GDS of releases 1.1 and 1.2). The base
layers, M1, V7, M8, M9 and the partitions are those of release 1.1. The
specification's "Metal-only fixes" records the fix and what its procedure
had not foreseen, and runs/eco-r01.rst and runs/eco-r03.rst its tries. The routed repair runs of
release 1.1's top now write their violation reports under names of their
own, and the routed check reads all of them.

![The patched area of the top: the fix's wires alone over the cells](doc/images/ecr_router_eco_area.png)

The picture, drawn by `make eco-image`, shows 50 by 50 um with only the 32
changed nets' wires, the ring's word-7 flops at the bottom and the
memory-test gate near the top.

| Figure | Release 1.1 (release-r02) | Release 1.2 (eco-r03, commit d890549) |
|---|---|---|
| Setup, top, SS, worst of all modes | +2.5 ps | +2.5 ps |
| Hold, top, FF, worst of all modes | +4.1 ps | +4.2 ps |
| Capture-mode setup of STATUS bits 9 and 12 to 15, SS | +26.8 to +37.4 ps | +14.0 to +28.1 ps at commit 8a5fc83 (eco-r02), not measured again; the worst capture-mode setup stays +2.5 ps |
| Static drop, top, functional | 1.92% VDD, 1.86% VSS | 1.92% VDD, 1.86% VSS |
| Power, top, functional | 269.7 mW | 269.7 mW |
| Power, block, shift workload | 59.0 mW (SRAMs at their Liberty figures) | 153.7 mW (every SRAM active) |
| Cells, top, placed / synthesized | 45,528 / 29,989 | 45,528 / 30,010 (no cell added, removed, resized or moved) |
| Frozen check against release 1.1 | not applicable | passed at both levels, 33 nets rerouted |
| Masks changed | | M2 to M7, V1 to V6 |
| Free spares, top | 1,260 | 1,246 (14 used) |
| Memory test of all 42 SRAMs | STATUS 0x0001 | STATUS 0x1001 |
| Coverage, top, lines / branches | 99.2% / 97.4% | 99.5% / 97.7% |
| Mutants caught, top, all / control | 90% / 70% | 90% / 70% |

The RTL is frozen at commit cb54675. Release 1.2's RTL changes are
`eco/rtl.patch`, for the reasons above, and no other RTL change came with
them.

### Release 1.1

Release 1.1 is the block's first revision after release 1.0, from the same
frozen RTL. Both levels were laid out again, and these changed:

- Spare cells in the base layers of both levels, because release 1.0 had
  none and so could take no metal-only ECO: 92 clusters of twelve gates and
  a low tie in the partition (1.2% of its cell area) and 105 in the top
  (2.3%), listed with their locations from the routed databases by
  `make spare-list` (run spare-r01; specification, "Spare cells"). There are
  no spare flops, because a flop with its clock tied is an unclocked
  register, which the timer's setup check reports and the flat timing check
  fails.
- The four shift phases balanced at the flops, because in release 1.0 phase 1
  came 223 ps early at SS, and the flops of phases 0 and 1 were only
  2,242 ps apart, outside the specification's 2,250 ps. Delay buffers at the
  shift clock pins of partitions 1 to 3 bring each phase's mean within 19 ps
  of phase 0's at SS and 5 ps at FF. Flat timing now also judges the worst
  pair of flops of each adjacent phase pair (run phases-r01).
- Routed wires read as sign-off extracts them, and before the constraints,
  in the route reports, the partition's views, every routed repair step and
  the hand-off, because release 1.0's route report read the top's
  input-port hold at FF 9.5 ps better than sign-off (+0.16 ps), so its repair
  could not see what sign-off saw. The two now agree within 0.1 ps. The
  input-port hold step delays an end with a buffer of its own, one at a
  time, within the end's setup at SS (run extract-r01).
- `make signoff` compares the locked limits first, and a release stops unless
  they were compared, because release 1.0's partition run found none beside
  its clone. At a release the shift workload runs every check, so that its
  drop lies inside a SIGNOFF PASS (release 1.0 ran power and drop alone).

The release run, one sign-off run at a time (runs/release-r02.rst):

    SIGNOFF PASS ecr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecr_partition-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecr_router: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ecr_router-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check compared the locked limits in each run. The main runs used
the release bars and every recorded figure equalled runs/signoff.csv; the
shift variants ran every check. The routed DEFs of both levels came out byte
for byte equal to those of runs part-r05 and top-r06 (layouts of commit
6daf21e), so the figures of those runs are the release's. The project's own
checks passed in the same call on the same layouts: the scan toggle rate,
the routed check, flat timing with every phase's skew and every spacing, of
the means and of the worst flop pairs, at SS and FF, the memory test of all
42 SRAMs and the shift simulation of all 40 chains on the final netlists, and
the spare-cell lists, each with its bad inputs. CI passed on commit e21c459
in 51 minutes (3,042 s).

The RTL is frozen at commit cb54675. From there on an RTL change needs a
reason from a report, a review or a failing test. Release 1.1 made none.

### Targets

The table gives release 1.2's figures, from run eco-r03 on its layouts
(commits 29e2055 for the partition's runs and d890549 for the top's) and
drop-r03 for the drop of both levels. The placement figures
(hold cells, SLVT share, utilization, die areas) are release 1.1's, which
the metal-only fix keeps, since no cell was added, removed, resized or
moved.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Batch time, sustained workload | at most 1,100 cycles | 1,038 cycles | eco-r03 (sign-off goals) |
| Setup, partition, every mode, SS / TT / FF | met | +24.9 / +144.0 / +206.5 ps (func and capture); shift +4,939 ps at SS | eco-r03 |
| Hold, partition, every mode, SS / TT / FF | met | +18.2 / +14.8 / +8.2 ps (worst of all modes) | eco-r03 |
| Setup, top, every mode, SS / TT / FF | met | +2.5 / +113.0 / +159.6 ps (func and capture); shift +87.1 ps at SS | eco-r03 |
| Hold, top, every mode, SS / TT / FF | met | +20.7 / +13.8 / +4.2 ps (worst of all modes) | eco-r03 |
| Input-port budgets of the top | as sign-off reads them | met in every mode and corner, worst `act_in[517]` hold at FF +4.2 ps; the route report reads the same | eco-r03 |
| Clock slew at the register pins, TT | at most 60 ps | 25.7 ps partition, 32.8 ps top | eco-r03 |
| Port registers from the mean | within 37 ps | 20.2 ps partition, 19.2 ps top (worst corner) | eco-r03 |
| Bus crossing latency | at most 7 cycles | 6 cycles, checked every cycle by the testbench | eco-r03 (sign-off bench) |
| Static drop, partition | 0.4% | 0.22% functional, 0.053% shift workload | eco-r03 |
| Static drop, top | 2.0% | 1.92% VDD, 1.86% VSS functional; 1.11% VDD, 1.08% VSS shift workload | eco-r03 |
| Drop of both levels at 1.25 times the power | 3% | 2.67% VDD, 2.60% VSS functional; 1.45% / 1.42% shift | drop-r03 (from eco-r03's figures) |
| Power, functional / shift workload, TT | | 269.7 / 153.7 mW, each SRAM at least at its active figure | eco-r03, drop-r03 |
| Hold cells | under 7% of the block's cell area | 2.96% of the block (2.13% partition, 7.98% of the top's own) | release-r02 |
| SLVT share | at most 28% of the block's cells | 4.3% | release-r02 |
| Partition utilization after routing | 62% | 61.6% | release-r02 |
| Partition die area | at most 35,000 um2 | 34,990 um2 (152.82 x 228.96 um) | release-r02, eco-r03 |
| Top die area | at most 198,500 um2 | 198,274 um2 (668.196 x 296.73 um) | release-r02, eco-r03 |
| Shift phase skew at the flops, SS / FF | within 120 ps | phase 0: 34.9 / 51.3 ps; phases 1 to 3: 31.2 / 24.8 ps | `make flat-timing`, eco-r03 |
| Shift phase spacing, SS / FF | 2.5 ns within 250 ps | means 2,470 to 2,518 ps / 2,496 to 2,505 ps; worst flop pairs 2,439 to 2,549 ps / 2,463 to 2,540 ps | `make flat-timing`, eco-r03 |
| Scan data toggle rate of the shift workload | 50% on every chain | 0.499 to 0.501 of the shift pulses (each chain's quietest flop) | `make scan-toggle`, eco-r03 |
| Memory test of all 42 SRAMs, final netlists | every SRAM tested | 42 tested, STATUS 0x1001 | `make eco-memory-test`, eco-r03 |
| Shift simulation, final netlists | every chain | 40 chains, 151,250 bits, 0 errors | `make eco-scan-shift-final`, eco-r03 |
| Spare cells | in the base layers, listed for a metal-only ECO | 1,104 free in the partition, 1,246 in the top (14 used by the fix) | `make spare-list`, eco-r03 |
| Line and branch coverage | 90% | 99.5% lines, 97.7% branches (top); 99.1% / 98.4% (partition) | eco-r03 |
| Mutants caught, all / control | 85% / 70% | 90% / 70% top; 93.3% / 85% partition | eco-r03 |
| Cells, partition | 68,000 planned | 56,285 logic cells, 65,239 placed | eco-r03 |
| Cells, top | 30,000 planned | 29,974 logic cells, 45,528 placed | eco-r03 |
| Cells in all | 4 x 68,000 + 30,000 planned | 255,114 logic cells | eco-r03 |
| SRAMs | 42 | 32 in the partitions, 10 in the top | eco-r03 |

Release 1.1's figures are in runs/release-r02.rst and drop-r02, and differ
from these in the shift workload's power and drop (59.0 mW, 0.57% and 0.56%
at 1.25 times, with the SRAMs at their Liberty figures), in the top's
logic cells (29,953), coverage (99.2% / 97.4%) and memory-test STATUS
(0x0001), and by at most 0.4 ps in timing. The commits of release 1.2 leave
release 1.1's sources, scripts and layouts as they are, and the flow rebuilds
them byte for byte (eco-r01, release-r03, eco-r03). runs/runs.csv lists every
run with its commit.

Sixteen top-k units give 56,300 cells a partition, short of the planned 68,000.
`TOPK_UNITS` stays at 16, which is the top of its range. Nothing is padded and
no function is cut.

SRAM timing and power rest on the kit's typical-only SRAM views, so every
figure that involves an SRAM path or SRAM power, the drop included, is an
estimate. The SRAMs' power counts at least the specification's figures (3 mW
for a score-bank SRAM, 2 mW for a top SRAM when active, 0.2 mW when idle).


### What is open

- Release 1.2 is not declared. Every check of `make signoff` passed on its
  layouts (eco-r03, and memory-r03 as one call in a clean clone), but no
  release run (`SIGNOFF_RELEASE=--release`, in a clean clone of one commit,
  with both shift variants in full) has been made of them.
- The memory-test boundary run sees the start of the test only through
  `ing_ready` and the march's length, and the ring's unit bench is zero-delay,
  so it checks the hold register's load rule, not a reset that reaches the
  ring's flops at different times (doc/verification.rst).
- The top's setup slack at SS is +2.5 ps (eco-r03 and release-r02),
  against +21.4 ps in release 1.0. The worst path runs between two registers
  of `u_merge` through buffers that the routed capture repair added for hold,
  which sees the port budgets as sign-off does and pads more ends (hold cells
  7.98% of the top's cell area, 7.21% before). The setup step at SS stops at
  its 2 ps margin. The margin is met and thin (runs/top-r06.rst).
- The equivalence checker could not relate the registers of the patched
  routed top to the RTL in three tries (tools/README.rst), so sign-off's equiv
  and rtl checks prove that netlist, in CI too (`make eco-signoff-equiv`).
- Sign-off's frozen check counts a V1 via under M1, so the 29 nets that the
  patch connects are listed under its `except`, each for VIA12s alone, and
  `make eco-masks` shows that the M1 mask did not change
  (signoff/ecr_router.toml).
- Word 7 resets to 0, so a read that begins on the first edge that the ring
  accepts after a ring reset shows REVISION as 0 (interface specification,
  "Control ring"). A core reset that asserts after the core has taken an
  apply and before edge 3 of the interface's APPLY_BUSY table can make the
  core take the words again after the release, one-shot bits included, as in
  earlier releases; this follows from the RTL and is not simulated.
- The top's sign-off run at 4 threads needs more memory than a machine of
  47.2 GiB has when the mutant check's two synthesis passes (16.7 and 17.0 GB)
  meet beside the command's own process (14.7 GB) (runs/memory-r02.rst). So
  `make signoff` first of all brings memory and swap to 72 GiB, adding a swap
  file of the missing size, which needs root and room on the disk, and stops
  before any run where it can't (runs/memory-r03.rst). The swap file stays in
  use after the run. A run at 1 thread, which would keep the two passes apart
  without swap, has not been tried.
- CI took 57 minutes (3,426 s) on commit 7705233 and 75 minutes (4,524 s)
  on commit 90026e7, with release 1.2's steps, inside its limit of 180 but
  above the 30 aimed at. The mutants of the fix
  (27 minutes) run outside CI.
- The partition's SRAM clocks come 41 to 49 ps after the registers that write
  them at SS (route report of part-r05; 45 to 54 ps in part-r04), where the
  clock tree step aims for about 50 ps ahead. SRAM setup and hold are met.
- The flow leaves cells of the platform's dont-use list in the netlists (HB
  delay cells on purpose, small inverters and gates from the stock flow's
  repair), which pass every sign-off check (runs/cells-r01.rst).
- A build of the top with `TOP_BUILD` pointing at another folder gave another
  clock tree from an equal placed database in an earlier run (top-r03), while
  clean clones rebuild the routed top exactly. The cause was not found.
- The drop of both levels together is a sum of the two levels' worst points
  (drop-r03), not a run of both levels flat, and it is static only.

## Running it

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, KLayout's Python module (`PYTHON_EXE`), Verilator, Python 3 and the
installed sign-off command `signoff`, which is the project's sign-off. The
synthesis, layout, simulation and equivalence tools, their versions and which
of them runs each step are listed in [tools/README.rst](tools/README.rst).

The test command is:

    make ci

It runs the unit benches and the testbench of release 1.1's sources and of
release 1.2's patched copy, sign-off's function checks (lock, design, bench,
coverage and mutants) on release 1.2's top and on the partition, the
netlist summary of each synthesis step and the memory guard of the top's
sign-off on bad inputs that must stop them
(`make netlist-summary-bad signoff-memory-bad`), the layout
of both levels through placement, the clock tree, routing and the final
stage, the route reports, the start's checksums (`make eco-start`, with its
bad inputs), the patch of the routed top and its GDS (`make eco-final`), the
changed masks (`make eco-masks`, with an M1 change that must fail), the route
report of the patched top, the routed check (`make routed-check`: router
violations of every routed repair run and of the patch, slack of every mode
and corner, hold cells, SLVT share and utilization, against the misses that
`signoff/pending` lists, and a check on spoiled reports), the spare-cell
lists of both routed levels and the spares that the patch used
(`make spare-list eco-spare-check`, with their bad inputs), the floorplan and
scan checks, the shift simulation through all 40 chains of the placed
netlists, `signoff run --early` on each placed level, the equivalence proof
of each placed netlist against release 1.1's RTL, the start against the
patched RTL, which must differ (`make eco-compare`), and sign-off's equiv and
rtl checks on the patched top (`make eco-signoff-equiv`). Each step's log is
in `build/ci/`. CI ran `.ci/run` on a clean checkout of commit e21c459, the
release 1.1 commit, and passed all 20 steps in 51 minutes (3,042 s), and on
commit 4864893 in 59 minutes (3,567 s). With release 1.2's steps it passed
on commit 90026e7 in 75 minutes (4,524 s) and on commit 7705233 in 57 minutes
(3,426 s).

The whole sign-off is

    make signoff

which compares the locked limits (`signoff lock`), builds both levels to GDS
as CI does, release 1.1's layouts and then the patch of release 1.2
(`make signoff-layouts`; on a built tree only the route reports run again),
runs `signoff run` in full at both levels, each again with the shift
workload (the variant `-shift`, power and drop only unless
`SIGNOFF_SHIFT_FULL=1`), then the toggle rate of the shift workload on every
chain (`make scan-toggle`), the routed check, flat timing across the hierarchy
with the shift-phase measurement (`make flat-timing`), the memory test on the
final netlists (`make eco-memory-test`, from the patched tests), the shift
simulation on the final netlists (`make eco-scan-shift-final`), the spare-cell
lists and the spares used (`make spare-list eco-spare-check`), the start's
checksums and the changed masks, each with its bad inputs. The partition's
sign-off runs at 8 threads and the top's at 4 (`SIGNOFF_PART_CORES`,
`SIGNOFF_TOP_CORES`), one run at a time with nothing else beside them. Before
any sign-off run, `make signoff-memory` sees that memory and swap come to at
least 72 GiB (`SIGNOFF_TOP_MIN_GIB`, runs/memory-r02.rst). Where they come to
less, it adds a swap file of the missing size at `SIGNOFF_SWAP_FILE`
(`/var/tmp/ecr_router_signoff.swap`, taken again after a restart), which
needs root and that size plus 20 GiB free on its disk
(`SIGNOFF_SWAP_RESERVE_GIB`), and it stops at once where swap may not be
added (`SIGNOFF_ADD_SWAP=0`) or can't be (runs/memory-r03.rst). Remove the
file after the run with `swapoff FILE && rm FILE`.
`make signoff SIGNOFF_RELEASE=--release` applies the release bars to both
levels' main runs, which compare every figure with runs/signoff.csv, stops at
once unless the lock comparison passed, and runs the shift workload in full;
without it, each run writes its figures there (`--record`). In release-r02
the whole target took 4 hours 6 minutes, 11 minutes of it for both layouts; in
release-r03 both layouts and the patch took 13 minutes. In memory-r03,
without the release bars, the whole target took 3 hours 27 minutes, the
top's run 119 minutes of it. In eco-r03 the
partition's two runs took about 30 minutes each at 8 threads, and the top's
93 and 84 minutes at 4 threads, with a machine peak of 45.9 GiB and 0.2 GiB
of swap.

The views for chip integration are built by

    make handoff

after `make signoff-layouts`, into `build/handoff/`
([doc/handoff.rst](doc/handoff.rst)). It takes release 1.2's patched top.

Other targets: `make eco-image` (the picture of the patched area),
`make partition-final`, `make top-final`, `make help`.

## Release

Release 1.2 is not yet declared (see [State](#state)). It will be the commit
whose `make signoff SIGNOFF_RELEASE=--release` passes at both levels in a clean
clone, with both shift variants in full. `make signoff-layouts` in a clean
clone of commit d890549 or later builds release 1.1's layouts, checks them
against release 1.1's checksums and applies the patch with both mends.

### Release 1.1 sign-off

Release 1.1 is commit e21c459. Its sign-off is run release-r02
(runs/release-r02.rst), `make signoff SIGNOFF_RELEASE=--release` in a clean
clone of that commit, in a session of its own, with the locked limits beside
the clone before the call:

    LOCK PASS
    SIGNOFF PASS ecr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecr_partition-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecr_router: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ecr_router-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock check passed in all four runs, the main runs' record checks
compared 15 of 15 and 16 of 16 figures, and each shift variant ran every
check. Every own check of the target passed with its bad inputs (scan
toggle, routed check, flat timing, memory test, shift simulation on the final
netlists, spare-cell lists), and `make handoff handoff-bad` then passed in the
same clone. The routed DEFs are byte for byte those of runs part-r05 and
top-r06. CI passed on commit e21c459 in 51 minutes (3,042 s). The changes
from release 1.0 and their reasons are listed under [State](#state).

To rebuild release 1.1, check out commit e21c459 in a clean clone and run
`make signoff-layouts` for the layouts alone, or
`make signoff SIGNOFF_RELEASE=--release` for its whole sign-off, with the
locked limits where `signoff lock` finds them.

### Release 1.0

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
of runs part-r04 and top-r05. Judged by release 1.1's flat timing check, which
also reads the worst flop pair of each phase pair, release 1.0's layouts fail
on the phase 0 to 1 spacing (2,242 ps against at least 2,250 ps).

#### Testbench after release 1.0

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
| [eco/](eco/) | release 1.2's metal-only fix: the RTL and test patches, the patch of the routed top and its checks |
| [runs/](runs/) | the run table, sign-off figures (runs/signoff.csv) and run records |

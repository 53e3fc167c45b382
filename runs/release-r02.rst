release-r02: make signoff with the release bars, from a clean clone
===================================================================

This is the run of release 1.1. ``make signoff SIGNOFF_RELEASE=--release``
ran in a clean clone of commit e21c459, in a session of its own on the
sign-off machine with nothing else beside it. The locked limits stood beside
the clone before the call, so ``make signoff-lock`` (the first step) read
``LOCK PASS`` and each of the four sign-off runs compared them. The call
built both levels from the RTL to GDS, ran the sign-off command with the
release bars on each level, each level's variant with the shift workload in
full (every check, ``--record``), and the project's own checks of the routed
block.

Layouts
-------

Both levels were built from synthesis to GDS in 11 minutes (18:47 to 18:58).
The routed DEFs came out byte for byte equal to those of runs part-r05 and
top-r06 in the project's build (MD5 ``3ab88fbf...`` partition,
``04f25884...`` top), so the layouts of record are the release's, and the
later reorder of two lines in the spare-cell step (commit e79b4ed) changed
no cell.

Sign-off
--------

======================  ==========================================  =========  ==================
Run                     Verdict                                     Minutes    Machine peak
======================  ==========================================  =========  ==================
partition, 8 threads    SIGNOFF PASS, 29 checks, record 15 of 15    28.8       32.3 GiB, no swap
partition, shift        SIGNOFF PASS, 28 checks, every check        27.4       28.8 GiB, no swap
top, 4 threads          SIGNOFF PASS, 30 checks, record 16 of 16    85.4       46.6 GiB, 1.8 GiB swap
top, shift              SIGNOFF PASS, 29 checks, every check        89.9       36.4 GiB, no swap
======================  ==========================================  =========  ==================

The minutes and peaks are those of ``scripts/memory_watch.py``, which
followed each run. The shift variants write their figures with ``--record``
(the command refuses it beside ``--release``), so their record check is not
applicable; the figures they wrote equalled those already in
runs/signoff.csv, and the clone's copy of that file came out unchanged.

The partition's run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1379 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS ecr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run, whose lock check compares both levels' limits files::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 4238 s
  PASS  drc          3 of 3 items passed, 5119 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ecr_router: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The shift variants, each run in full::

  SIGNOFF PASS ecr_partition-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ecr_router-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Their power and drop, so the shift workload's drop lies inside a SIGNOFF PASS
at both levels:

=========  ========  ============================  ============================
Level      Power     Drop VDD                      Drop VSS
=========  ========  ============================  ============================
partition  12.06 mW  0.031% (0.22 mV, limit 0.4%)  0.035% (0.243 mV)
top        59.03 mW  0.423% (2.96 mV, limit 2%)    0.411% (2.88 mV)
=========  ========  ============================  ============================

The main runs' setup and hold, from their slack items: partition +24.9 ps
setup at SS and +8.2 ps hold at FF; top +2.5 ps setup at SS
(``u_merge.rank_token[1]`` to ``u_merge.fb_token[19]``) and +4.1 ps hold at FF
(``act_in[517]``), in every case the same as in runs part-r05 and top-r06. The
top's mutant check caught 27 of 30 (90%) and 14 of 20 (70%) in control logic;
the partition's 28 of 30 (93.3%) and 17 of 20 (85%).

Every recorded figure equalled its value in runs/signoff.csv, which the
runs part-r05 and top-r06 wrote from the same layouts.

Own checks
----------

All passed in the same call, each with its bad cases, which failed as they
must:

=====================  =============================================================
Check                  Result
=====================  =============================================================
scan-toggle            the quietest flop of each chain (8 in the partition, 8 in the top) toggles on 0.499 to 0.501 of the shift pulses
routed-check           slack of every report session met (worst setup +2.4 ps top SS, hold +4.1 ps top FF), 0 router violations in the six reports read, hold cells 2.96% of the block, SLVT 4.29%, partition utilization 61.6%
flat-timing            6 sessions pass, 8 bad cases fail; phase skew 34.9 / 31.2 ps (SS), 51.3 / 24.8 ps (FF); spacings of means 2,470 to 2,518 ps (SS), 2,496 to 2,505 ps (FF); worst flop pairs 2,439 to 2,549 ps (SS), 2,463 to 2,540 ps (FF)
memory-test            all 42 SRAMs, BIST_DONE 2,676 core cycles after the apply, STATUS 0001 at cycle 3,049; both bad netlists fail
scan-shift-final       all 40 chains, 151,250 bits checked, 0 failures; the partition alone 27,781 bits; five bad inputs fail
spare-list             1,104 free spare cells and 92 ties in the partition, 1,260 and 105 in the top; both bad inputs fail
=====================  =============================================================

The call took 4 hours 6 minutes (4:05:47), the layouts 11 minutes of it.
Afterwards ``make handoff handoff-bad`` in the same clone built every view of
*Hand-off views* from these layouts, and every spoiled input failed, in
1 minute 35 seconds.

Not covered
-----------

- SRAM timing and power rest on the kit's typical-only SRAM views, so those
  figures, the drop included, are estimates.
- The drop of both levels at 1.25 times the power is worked out by adding
  the two levels' figures (run drop-r02), not from a run of both levels
  flat.

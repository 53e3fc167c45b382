release-r01: make signoff with the release bars, from a clean clone
===================================================================

This is the run of release 1.0. ``make signoff SIGNOFF_RELEASE=--release``
ran in a clean clone of commit 9cf6486, on the sign-off machine with nothing
else beside it. It built both levels from the RTL to GDS, ran the sign-off
command with the release bars on each level, each level's variant with the
shift workload, and the project's own checks of the routed block.

Layouts
-------

A first call, in a clean clone of commit 763c1c9, built both levels from
synthesis to GDS in 11 minutes and then stopped at the first sign-off run,
because the command refuses ``--record`` together with ``--release``::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 9cf6486 leaves ``--record`` out of release runs. It also changes
comments in the partition's clock tree scripts and drops a line that assigned
nothing from the top's, so the second call, after a pull in the same clone,
ran the partition again from its clock tree and the top from its placement
check. Both routed DEFs came out byte for byte equal to those of part-r04 and
top-r05 in the project's build, so the layouts of record are the release's.

Sign-off
--------

======================  ==========================================  =========
Run                     Verdict                                     Minutes
======================  ==========================================  =========
partition, 8 threads    SIGNOFF PASS, 28 checks                     30.8
partition, shift        power and ir pass (those checks only)       11.9
top, 4 threads          SIGNOFF PASS, 30 checks                     88.9
top, shift              power and ir pass (those checks only)       8.2
======================  ==========================================  =========

The partition's lines, where the lock check was not applicable because no
locked limits stood beside the clone::

  PASS  mutants      2 of 2 items passed, 1281 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS ecr_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The locked limits were put beside the clone before the top's run, whose lock
check compares both levels' limits files::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 4429 s
  PASS  drc          3 of 3 items passed, 5329 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ecr_router: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure equalled its value in runs/signoff.csv (setup
+32.7 ps and hold +4.1 ps for the partition, setup +21.4 ps and hold +0.16 ps
for the top). The top's mutant check caught 27 of 30 (90%) and 14 of 20
(70%) in control logic, with 3 set aside by rule. Each survivor is one that
*Verification of the expert-choice router* ("Surviving mutants") explains.

Own checks
----------

All passed in the same call:

=====================  =============================================================
Check                  Result
=====================  =============================================================
scan-toggle            the quietest flop of each chain (8 in the partition, 8 in the top) toggles on 0.500 to 0.501 of the shift pulses
routed-check           slack of every report session met, 0 router violations, hold cells 2.81%, SLVT 5.18%, partition utilization 61.1%
flat-timing            6 sessions pass; phase skew 43.2 / 28.4 ps (SS), 40.6 / 22.6 ps (FF); spacings 2,277 to 2,652 ps (SS), 2,380 to 2,593 ps (FF)
memory-test            all 42 SRAMs, STATUS 0001 at cycle 3,049
scan-shift-final       all 40 chains, 151,250 bits checked, 0 failures
=====================  =============================================================

Each has its bad cases, which failed as they must. The call took 2 hours
29 minutes, and the top's sign-off run used no swap (runs/memory-r02.rst).
Afterwards ``make handoff handoff-bad`` in the same clone built every view of
*Hand-off views* from these layouts, and every spoiled input failed, in
40 seconds.

Not covered
-----------

- The shift variants run the power and ir checks only, so their verdict is
  SIGNOFF PARTIAL. Every other check reads the same files as the full run of
  the same level.
- SRAM timing and power rest on the kit's typical-only SRAM views, so those
  figures, the drop included, are estimates.
- The testbench was strengthened after this commit (two partition survivors
  are now caught). The function checks were run again on it, see the README.

eco-r02: the patched top's main run with the release bars, and the own checks
===============================================================================

After release-r03 stopped at the top's design check, the clone of that run
was moved to commit 20f8d5c, which keeps the bench at 12 runs. The patched
sources were copied again and synthesized (the same netlist, MD5
``938f212c...``), and the layouts of release-r03 stayed, since the commit
changed no input of them. The partition's own run of release-r03 had judged
the same partition GDS. Then ``signoff run signoff/ecr_router.toml -j 4
--release`` ran alone on the machine (03:50 to 05:39), followed by the
project's own checks of ``make signoff`` but the scan toggle rate, which
needs the shift variant's run.

The top's run
-------------

::

  PASS  design       14 of 14 items passed, 116 s
  PASS  frozen       14 of 14 items passed, 162 s
  PASS  equiv        6 of 6 items passed, 509 s
  PASS  bench        17 of 17 items passed, 598 s
  FAIL  electrical   18 of 19 items passed, 701 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_apply
  PASS  rtl          7 of 7 items passed, 1325 s
  PASS  ir           2 of 2 items passed, 2144 s
  PASS  gatesim      24 of 24 items passed, 2609 s
  PASS  mutants      2 of 2 items passed, 5393 s
  PASS  drc          3 of 3 items passed, 6488 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL ecr_router (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

The run took 108 minutes, with a machine peak of 46.7 GiB and 2.3 GiB of swap.
The frozen check on release 1.1's routed top was judged and passed, and the
record compared all 16 figures with release 1.1's: setup +2.5 ps and hold
+4.2 ps, power 269.68 mW, 30,133 synthesized cells. Drop was 1.92% VDD and
1.86% VSS, coverage 99.5% of lines and 97.7% of branches, and mutants 90% and
70% (27 of 30, 14 of 20).

The one miss is the patch's. APPLY_BUSY's inverter on ring_apply sat on the
port's net, ahead of the port's first buffer, so a port met logic with no
buffer between. Commit 8a5fc83 takes ring_apply after the first hold buffer
(net ``net20462``). That moved the path by a buffer. Capture-mode setup of
bit 9 stays +28.1 ps at SS, of the other word-7 bits +14.0 to +24.5 ps, and
hold +41.8 ps or more at FF. The changed nets are the same 27 but for
``net20462`` in place of ``ring_apply``. ``signoff run --only
frozen,electrical`` on that layout, in the project's build, gave::

  PASS  electrical   19 of 19 items passed, 367 s
  FAIL  frozen       13 of 14 items passed, 115 s
          fail listed: 1 frozen.except names that match no change: net20462

The check finds no M1 change on ``net20462``, so commit 57ebb34 leaves it off
the except list, and ``--only frozen`` then passed (14 of 14). The other
checks have not run on this layout.

Own checks
----------

==========================  ======================================================================
Check                       Result on the patched layouts of release-r03
==========================  ======================================================================
routed check                pass: every mode and corner, all nine violation reports of the top at 0
                            (seven repair runs, the patch, the partition's route), bad cases fail
flat timing                 6 sessions pass, 8 bad cases fail; phase skew 34.9 / 31.2 ps at SS,
                            spacings of means 2,470 to 2,518 ps, flop pairs 2,439 to 2,549 ps
memory test                 all 42 SRAMs, STATUS ``0x1001``, BIST_DONE 2,676 core cycles after
                            the apply; the bad SRAM gives ``0x1043`` and fails as it must
shift simulation            40 chains, 0 errors, every bad case fails
spare lists                 1,104 partition, 1,247 top, the start's 1,260 without the 13 used
start, masks                checksums pass, bad cases fail; M2 to M7 and V1 to V6 changed
==========================  ======================================================================

Not run here: the top's shift variant, and with it the scan toggle rate of
the shift workload. The release of 1.2 needs one ``make signoff
SIGNOFF_RELEASE=--release`` of a single commit that passes at both levels.

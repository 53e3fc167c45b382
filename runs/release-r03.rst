release-r03: release run of commit 98ac3f3, stopped at the top's design check
=============================================================================

``make signoff SIGNOFF_RELEASE=--release`` ran in a clean clone of commit
98ac3f3, the first candidate for release 1.2, with the locked limits beside
it. It was stopped by hand 3 minutes into the top's run, when the top's
design check had failed, so release 1.2 was not declared from it.

Layouts
-------

Both levels and the patch were built in 13 minutes (02:27 to 02:40). The
rebuilt start passed ``make eco-start``, its four checksums equal to release
1.1's, and the patched top's DEF came out byte for byte that of run eco-r01
(MD5 ``83603689...``), as did the synthesized patched RTL (``938f212c...``,
30,133 cells).

Sign-off
--------

======================  ==========================================  =========  ==================
Run                     Verdict                                     Minutes    Machine peak
======================  ==========================================  =========  ==================
partition, 8 threads    SIGNOFF PASS, 30 checks, record 15 of 15    31.0       28.9 GiB, no swap
partition, shift        SIGNOFF PASS, 29 checks, every check        31.8       30.3 GiB, no swap
top, 4 threads          stopped after the design check failed        3          
======================  ==========================================  =========  ==================

The partition's frozen check, on release 1.1's partition database, was judged
for the first time and passed in both runs (27 of 27 items). The partition's
figures equal release-r02's: power 54.56 mW functional and 12.06 mW shift,
setup +24.9 ps and hold +8.2 ps.

The top's run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 46 s
  PASS  structure    7 of 7 items passed, 52 s
  FAIL  design       13 of 14 items passed, 105 s
          fail bench/runs: 13 runs (at most 12)
  PASS  frozen       14 of 14 items passed, 144 s

The status test had been added as a thirteenth bench run, one over what
sign-off takes. A failed design check fails the run whatever the rest gives,
so the run was stopped. Commit 20f8d5c runs the status test after the ring
reset run in the same simulation (``+test=reset_ring +then=status``), which
keeps 12 runs. The top's main run with the release bars and the project's
own checks then ran on this clone at that commit (run eco-r02). The top's
shift variant and a whole release run of one commit are still to come.

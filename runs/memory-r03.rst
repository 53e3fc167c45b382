memory-r03: make signoff on a machine without swap
==================================================

``make signoff`` in a clean checkout of commit 7705233 stopped with exit 2
on a machine of this kind as it comes (47.2 GiB of memory, no swap): after
the partition's two runs, the guard before the top's run found less than the
72 GiB of memory and swap that runs/memory-r02.rst gives for it, so neither
ecr_router nor ecr_router-shift was signed off. This run repeats the case on
such a machine with the guard that now comes first and adds the swap.

Set-up
------

A new machine with 47.2 GiB of memory and no swap; a clean clone of commit
8a8762c with its build inside the clone and the locked limits where
``signoff lock`` finds them; ``make signoff`` alone on the machine but for
the first 20 minutes, when a partition run of the shift workload's power and
drop (``--only power,ir``, under 10 GiB, in another folder) ran beside the
layouts. Memory in use and swap in use were sampled every 5 s from
``/proc/meminfo``.

The guard
---------

``make signoff-memory`` ran first of all and printed::

  signoff-memory: 47.2 GiB of memory and swap, the top needs 72; adding 25 GiB of swap at /var/tmp/ecr_router_signoff.swap
  signoff-memory: PASS 72.2 GiB of memory and swap with /var/tmp/ecr_router_signoff.swap, at least 72 (...)

``make signoff-memory-bad`` fails a short machine where swap may not be
added (``SIGNOFF_ADD_SWAP=0``), one without room for it (100,000 GiB asked
for) and a wrong call, and finds no file left by any of them; with a copy
of the guard that always passes it stops at its first case.

The top's run
-------------

The mutant check's two synthesis passes ran side by side again: both logs
end at 04:35 after 461 and 466 s, with peaks of 16,637 and 16,726 MB. The
machine's memory in use and swap in use at their peak (04:32:43) were 46.8
and 2.9 GiB, 49.7 GiB together, more than the machine's 47.2 GiB of memory;
swap in use reached 3.2 GiB at 04:33:53. Without the swap file the kernel
would have had to stop a process of the run, as in the runs of
runs/memory-r01.rst.

=========================  ==========  ======================================
Step                       Minutes     Result
=========================  ==========  ======================================
memory guard               0           25 GiB of swap added
layouts of both levels     17.8        DEFs equal to release 1.1's and to the
                                       patch of eco-r03 (partition 3ab88fbf,
                                       patched top 16afb60e)
partition, 8 threads       34.2        SIGNOFF PASS 29 checks
partition shift, power     17.1        SIGNOFF PARTIAL, power and ir pass
and drop
top, 4 threads             119.4       SIGNOFF PASS 30 checks; mutants
                                       5,916 s and drc 7,161 s (4,882 and
                                       5,723 s in top-r06)
top shift, power and drop  11.3        SIGNOFF PARTIAL, power (153.67 mW)
                                       and ir pass
own checks                 7           all pass, each with its bad inputs
                                       failing: memory guard, scan toggle
                                       (quietest flops 0.499 to 0.501),
                                       routed check (top +2.4 ps SS setup,
                                       +4.2 ps FF hold), flat timing (6
                                       sessions and 8 bad cases), memory test
                                       and shift simulation on the final
                                       netlists, spare lists, start and masks
whole call                 207.0       exit 0
=========================  ==========  ======================================

The shift variants ran their power and drop alone, as ``make signoff`` runs
them without ``SIGNOFF_SHIFT_FULL=1``; so this run signs off ecr_partition and
ecr_router, not their shift variants, and it applied no release bars.

Memory in use stayed above 44 GiB for about two minutes, and 2.8 to 3.2 GiB
stayed in swap from then to the end of the run. The top's run took 27
minutes more than eco-r03's 92.6, its mutant and drc checks each about 20%
longer; whether the swap or the machine made the difference was not looked
into.
Every figure that the runs wrote to runs/signoff.csv equalled the committed
one (the clone's file was unchanged).

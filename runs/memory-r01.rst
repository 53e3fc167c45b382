memory-r01: the top's sign-off run within the machine's memory
===============================================================

In top-r03 and top-r04 the top's full sign-off run at 6 and 8 threads
failed its mutant check, because the check's proofs were killed for want of
memory (``yosys exited with -9``) while the drc check ran beside them. The
same check alone passed. SIGNOFF PASS needs one run in which every check
passes, so the run of the command that fits this machine (47.2 GiB) was
measured.

Measurement
-----------

``scripts/memory_watch.py`` samples every 2 s the resident memory of every
process whose working folder lies under the run's folder, summed by check,
and the machine's memory in use. The top's run of top-r05 was
``signoff run signoff/ecr_router.toml -j 4 --record``, with nothing heavy
beside it (the shift simulation and memory test, under 1 GB, ran for a
minute during its first quarter hour):

=========================  ===========
Check                      Peak (GiB)
=========================  ===========
mutants                    26.6
routing                    6.9
timing                     4.4
grid                       4.2
ir                         2.4
activity                   2.0
gatesim                    1.9
drc                        1.8
every other check          1.3 or less
all checks at once         29.0
the command's own process  9.5
machine in use             39.1
=========================  ===========

The command's own process was sampled by hand, since the first version of
the sampler left it out; the sampler now counts it. Its own peak resident
size, which ``/usr/bin/time`` gave for the whole run, was 17.4 GB, the
largest single process.

The mutant check is the one that grows: its proofs, run one a thread, took
26.6 GiB at 4 threads. At 6 threads, with the drc check's windows beside
them, the run needed more than the machine has, which is what top-r03 and
top-r04 saw.

Result
------

At 4 threads the whole run passed every check in 85 minutes, the mutant
check included (2 of 2 items), and the machine kept 8 GiB free at the peak.
``make signoff`` runs each level's sign-off at ``SIGNOFF_CORES`` threads,
4 unless set, one run at a time and nothing else beside them. The
partition's run (part-r04) needed 15.2 GiB for its checks at 8 threads.

Two runs side by side
---------------------

A release run of the partition at 4 threads beside the top's release run at
4 threads did not fit: the kernel's out-of-memory killer stopped the
partition's sign-off process itself at 14.6 GB resident (exit 137), about
45 minutes in, while the top's run held its timing sessions. The top's run,
which then had no partition report to read, was stopped by hand. One
sign-off run at a time is therefore a rule of ``make signoff``, not only
advice.

The top's release run
---------------------

The release run of the top, at 4 threads with nothing else beside it, failed
its mutant check the same way: a proof was killed for want of memory::

  FAIL  mutants      1 of 2 items passed, 3616 s
        fail all: 76.667 % (at least 85), 23 of 30 caught
        note: survivors were not tried for differences that no output uses:
        yosys exited with -9

The command's own process held 13.3 GB in that run against 9.5 GB in
top-r05, and the killed proof 15.4 GB. So 4 threads fitted once and failed
once: the run that reliably fits this machine is not yet found. The next
attempt is 3 threads, alone; the run was stopped after the failure, before
its drc check.

memory-r02: the top's sign-off run with swap behind it
======================================================

memory-r01 left the top's run at 4 threads passing once (top-r05) and failing
once (the release run at commit b88359a, a mutant proof killed for memory).
This record finds the cause in the failed run's logs, and gives the run that
fits this machine.

Cause
-----

The mutant check starts with two synthesis passes over the whole top, one for
the proofs and one for the analysis of survivors. Their own logs in the
failed run give::

  proof.log   time: 352.19s ... MEM: 16699.92 MB peak
  spread.log  (stopped in OPT_EXPR, no summary line)

and in the release run of make signoff (below)::

  proof.log   time: 382.45s ... MEM: 16722.84 MB peak
  spread.log  time: 343.80s ... MEM: 16968.72 MB peak

In the failed run both passes started in the same minute. Together with the
command's own process (14.7 GiB in that run) they reach about 47.4 GiB, which
is more than the machine's 47.2 GiB before any other check is counted. Both
are ready as soon as the check begins, so any thread count of 2 or more can
run them side by side. In top-r05 and in the run below they ran one after the
other, which is why the same thread count passed there. A run at 1 thread
would keep them apart, but was not tried, since the top's checks took about
89 minutes at 4.

Fix
---

The sign-off machine has a 32 GiB swap file beside its 47.2 GiB of memory.
In this run, ``make signoff`` checked before the top's run that memory and
swap together came to at least ``SIGNOFF_TOP_MIN_GIB`` (72 GiB) and stopped
otherwise (``make signoff-memory``); runs/memory-r03.rst gives the guard as
it is now, first of all and adding the swap itself. With ``SIGNOFF_TOP_MIN_GIB=100`` on this machine it
stopped as it must::

  signoff-memory: 79.2 GiB of memory and swap, the top needs 100

``scripts/memory_watch.py`` now counts swapped-out memory with each process,
and the peak of swap in use. The partition runs at 8 threads and the top at 4
(``SIGNOFF_PART_CORES``, ``SIGNOFF_TOP_CORES``), one run at a time.

Result
------

``make signoff SIGNOFF_RELEASE=--release`` in a clean clone of commit 9cf6486
(runs/release-r01.rst), sampled every 2 s:

=========================  =============  ===========
Check                      Partition      Top
=========================  =============  ===========
threads                    8              4
mutants                    3.97           16.11
the command's own process  14.71          14.16
timing                     13.67          4.15
routing                    8.56           6.91
activity                   6.68           2.08
grid                       1.80           4.19
all checks at once         24.60          35.68
machine in use             24.80          36.31
swap in use                0.00           0.00
minutes                    30.8           88.9
=========================  =============  ===========

Figures are peaks in GiB. Both runs passed, and neither touched the swap,
because the two synthesis passes of the top's mutant check ran one after the
other again. The swap covers the case where they meet, which this run did not
exercise. The variants with the shift workload, which run power and drop only,
took 7.7 GiB (partition, 11.9 minutes) and 4.5 GiB (top, 8.2 minutes) for
their checks, with no swap in use.

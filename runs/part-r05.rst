part-r05: the partition with spare cells, signed off with both workloads
=========================================================================

This run signs off the partition of the first revision after release 1.0:
spare cells in its base layers (run spare-r01), and routed wires read as
sign-off extracts them (run extract-r01). The RTL, the outline and the
clock tree settings are those of release 1.0. The layout is that of commit
6daf21e, built with ``make signoff-layouts`` (8 threads for the partition),
and signed off with ``--record`` at 8 threads, first with the functional
workload and then with the shift workload in full, not power and drop alone.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  lvs          7 of 7 items passed, 176 s
  PASS  equiv        6 of 6 items passed, 235 s
  PASS  slack        54 of 54 items passed, 482 s
  PASS  drc          3 of 3 items passed, 1483 s
  PASS  ir           2 of 2 items passed, 1507 s
  SIGNOFF PASS ecr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ecr_partition-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The functional run took 26.7 minutes and the shift run 32.0. The lock check
compared the locked limits, which release-r01's partition run had not found.
The record check wrote the figures of both runs to runs/signoff.csv.

Before and after
----------------

======================================  ==================  ==================
Figure                                  part-r04            part-r05
======================================  ==================  ==================
setup, SS (func and capture)            +32.7 ps            +24.9 ps
hold, FF (worst of all modes)           +4.1 ps             +8.2 ps
clock slew at register pins, TT         26.7 ps             25.7 ps
port registers from the mean            18.6 ps             20.2 ps
cells placed                            63,828              65,239
cell area                               9,820.1 um2         9,964.3 um2
utilization                             61.1%               61.6%
hold cells                              2.09%               2.13%
power, functional / shift workload      54.7 / 12.1 mW      54.6 / 12.1 mW
static drop, functional / shift         0.23% / 0.035%      0.22% / 0.035%
die area                                34,990 um2          34,990 um2
======================================  ==================  ==================

Setup at SS fell by 8 ps with the spare cells, which changed the placement
from global placement on. The worst setup path in sign-off is the input port
``act_in[295]`` into the bus stage, as in part-r04; the cause of the loss on
it was not traced. The worst hold path is now ``u_gather_staging.feedback_expert``
at FF in every mode. Every spare stayed free after routing
(``make spare-list``: 1,104 cells and 92 ties).

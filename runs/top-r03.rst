top-r03: the top's layout of record and its full sign-off run
=============================================================

This run takes the fixes that the first full sign-off run of top-r02 called
for, on the same placement flow and the views of part-r03: the test nets are
buffered at placement and again on the routed database with their case
analysis lifted, M8 and M9 straps are wider (2 um and 8 um), the SRAM groups'
delay buffers stand halfway between the tree net's driver and the group, and
the scan inputs into the partitions are listed as static crossings. The
layout is that of commit 7db3419 (flow 428e111 and 7db3419, constraints
d2d1b85), built with ``make top-final NUM_CORES=4``.

A build of this flow with ``TOP_BUILD`` set to another folder gave another
clock tree from an equal placed database (its checksum was equal), and read
hold at FF in capture mode of -1.0 ps and setup at SS of +3.4 ps in the
project's route report, against -8.7 and -3.4 ps here. The build in
``build/ecr_router``, which sign-off read, repeats exactly in that folder,
and a clean clone of the repository rebuilt top-r04 exactly. The cause was
not found.

Attempts on the input ports
---------------------------

Three further attempts after top-r02 aimed at the input-port paths:

==============================================================  ==========  ==========
Attempt                                                         Setup SS    Hold FF
                                                                (ps)        func (ps)
==============================================================  ==========  ==========
setup at SS alone with an 8 ps margin after the capture repair  7.0         -9.7
setup at SS alone ahead of the repair at both corners           -36.4       -0.1
setup at SS alone with a 2 ps margin after it (of record)       0.2         -10.8
==============================================================  ==========  ==========

Figures are from ``make top-route-report``. A repair at SS alone speeds up the
same port paths that hold padding slowed for FF, and a repair at both
corners picks its reference register for the port budgets apart from the
one a session of one corner picks, so neither closes both.

Sign-off
--------

``signoff run signoff/ecr_router.toml -j 8 --record``::

  PASS  electrical   19 of 19 items passed
  FAIL  slack        55 of 63 items passed
        fail hold/func/FF: -0.014319 ns (at least 0), act_in[519] to
        u_bus_west.bus_out[519]$_DFF_P_/D; 239 of 21036 endpoints miss
        fail hold/shift/FF: -0.021348 ns (at least 0), act_in[519] to
        u_bus_west.bus_out[519]$_DFF_P_/D; 592 of 21323 endpoints miss
        fail hold/capture/FF: -0.014968 ns (at least 0), act_in[519] to
        u_bus_west.bus_out[519]$_DFF_P_/D; 251 of 21283 endpoints miss
  PASS  crossings    11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  clocks       18 of 18 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved
        equivalent)
        note: survivors were not tried for differences that no output uses:
        yosys exited with -9
  FAIL  drc          3 of 4 items passed
        fail rule/M9.W.5: 54 of 'Max. width of M9 : 2000nm' at (390.50, 153.58)
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL ecr_router (not signed off): 26 passed; failed: mutants, drc, slack

The run took 43 minutes at 8 threads.
Setup is met in every mode and corner. Hold fails only on input-port paths,
in every mode: by 14.3 ps (func), 15.0 ps (capture) and 21.3 ps (shift) at
FF, and by at most 12.4 ps at SS and 8.5 ps at TT in shift mode. The mutant
check's proofs were killed for want of memory (exit -9) while the drc check
ran beside them, so none of the seven survivors was tried for equivalence.

==========================================  ================  ================
Figure                                      top-r02           top-r03
==========================================  ================  ================
Setup, sign-off, worst of all modes (ps)    -2.0              met
Hold, sign-off, worst at FF (ps)            met in func       -21.3 (shift)
Static drop, VDD / VSS                      2.10% / 2.09%     1.85% / 1.83%
Pins over the slew limit at SS              138               0
Register clock latency, mean SS / FF (ps)   603.4 / 318.1     531.8 / 284.0
Partition clock pins at SS (ps)             253.1 to 273.0    186.2 to 223.3
SRAM clocks ahead at SS (ps)                33 to 45          32 to 48
Hold cells, top (share of its cell area)    10.61%            10.33%
Hold cells, whole block                     3.50%             3.45%
SLVT cells, top / block                     9.1% / 7.2%       12.7% / 7.6%
Cells (without taps and fill)               48,976            48,561
Cell area (um2)                             6,854.4           6,828.5
Utilization (cells, taps, macros)           78.9%             78.9%
Router violations                           0                 0
==========================================  ================  ================

Of the top's 705.6 um2 of hold cells, 452.8 sit on port paths, 150.4 on
partition pins, 46.2 on scan hops, 2.4 on SRAM inputs and 53.8 elsewhere.

The M9 straps break the deck's maximum width of 2 um, which the 6 um straps
of top-r01 and top-r02 broke as well; those runs never reached the drc check.
The next layout (top-r04) lays 1.6 um straps every 5 um for each net, as much
M9 as before.

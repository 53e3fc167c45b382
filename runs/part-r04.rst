part-r04: the partition on its 62% outline, with a shorter clock tree
=====================================================================

The specification's outline now stands as a goal of sign-off: the die of
the partition may cover at most 35,000 um2. The layout of part-r03 covered
35,761 um2 at 60.6%. This run puts the partition on a die of 152.82 by
228.96 um (34,990 um2) and shortens its clock tree, whose insertion delay
sets the latency of the top's registers and, through the derates on that
latency, the window of every port budget at the top.

Outline
-------

The routed cells, taps and SRAMs of part-r03 cover 21,166 um2. With the old
core margin of 1.08 um the largest core under the goal is 34,170 um2, and
the first routed try filled it to 62.1%, over the 62% that the routed check
allows. The core margin is now 0.54 um, which leaves a core of 34,579 um2
(2810 sites by 844 rows), and routing ended at 61.1%.

The SRAM stack had stood at a height that happened to put the SRAM pins on
the M4 tracks. On the new core it did not, and global routing stopped with
``DRT-0073`` (no access point) on all 2,136 SRAM pins. The stack now snaps to
a multiple of 2.16 um, the common multiple of the row height and the M4
pitch.

Clock tree
----------

The root clock mux, an AO22x2, drove the tree's root buffer and both SRAM
branches::

  3   27.7097   0.1629   0.0797   0.1130 ^ u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
  3   21.0679   0.0379   0.0731   0.1861 ^ clkbuf_0__013874_/Y (BUFx16f_ASAP7_75t_R)

A 163 ps slew cost 80 ps in the mux and 73 ps in the next stage at SS. A
BUFx16f (LVT) beside the mux now takes its whole load, and the tree is built
from LVT buffers (BUFx10 to BUFx24) in place of RVT ones. The tree builder
reported 287 to 299 ps at SS, against 329 to 339 ps.

The SRAM clocks hang from the net below the new buffer, the earliest level
of the tree. The register tree gained more than the SRAM branch, so the SRAMs
are now clocked after the registers that write them (45 to 54 ps at SS, 10
to 16 ps at FF) where they were 38 to 47 ps ahead. Setup and hold at the
SRAM pins are met (64 hold cells, 3.0 um2, on SRAM inputs). The taps still
drive the SRAM clock pins with a 63 ps slew at TT; sign-off's slew limit of
60 ps applies to the registers' clock pins (26.7 ps), and the same taps gave
the same slew in part-r03.

The hold margin of the repair is 8 ps. With 5 ps, routing took back all
but 0.3 ps on the bus inputs at FF.

Results
-------

``signoff run signoff/ecr_partition.toml -j 8 --record`` on the layout of
commit 7376623 (the SRAM power comment of the configuration changed before
the run)::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS ecr_partition: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

The run took 25 minutes at 8 threads. The variant with the shift workload
(``--only power,ir``) passed both items in 11 minutes at 4 threads.

============================================  =============  =============
Figure                                        part-r03       part-r04
============================================  =============  =============
Die (um2)                                     35,761         34,990
Utilization after routing                     60.6%          61.1%
Register clock latency, mean SS / FF (ps)     380.4 / 200.7  279.7 / 176.3
Insertion in the slow view, min / max (ps)    not recorded   249.7 / 323.5
Setup slack at SS, func and capture (ps)      29.9           32.7
Hold slack at FF, func / shift (ps)           8.1 / 8.1      4.3 / 4.1
Clock slew at the registers, TT (ps)          31.1           26.7
Port registers from the mean, SS (ps)         8.3            18.6
SRAM clocks ahead of their writers, SS (ps)   38 to 47       -54 to -45
Static drop, functional workload              0.24%          0.23% (1.64 mV)
Static drop, shift workload                   0.036%         0.035% (0.24 mV)
Power, functional / shift workload (mW)       54.5 / 12.2    54.7 / 12.1
Hold cells, share of cell area                2.26%          2.09%
SLVT share of cells                           6.6%           5.4%
============================================  =============  =============

Slack, latency and power are sign-off's (runs/signoff.csv); utilization,
hold cells, SLVT and the SRAM offsets are the route report's
(``make partition-route-report``).

Sign-off memory
---------------

``scripts/memory_watch.py`` sampled every process of the run every 2 s.
The largest check was timing (13.3 GiB), then routing (8.6 GiB), activity
(6.6 GiB) and mutants (5.4 GiB). All checks together peaked at 15.2 GiB,
while the top's layout ran beside them; the machine had 30.3 of 47.2 GiB in
use at most.

Not checked
-----------

SRAM timing and power rest on the kit's typical-only SRAM views, so the
slack of SRAM paths and the drop are estimates.

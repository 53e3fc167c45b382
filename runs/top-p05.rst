top-p05: second setup repair after legalization
===============================================

Top-p04 placed the top RTL of 10:07 (30,299 own cells, 8,740 registers) with
the eight top scan chains stitched (1,091 or 1,092 cells each) and a buffer on
the ``scan_en`` pin. Setup repair before legalization left 5.4 ps of slack,
but legalization then cost 29.9 ps, and the run ended with one failing end.

Cause
-----

The failing path runs from ``u_ingress.sc_last[3]`` to the ``sc_last`` pin of
``u_part3``. Legalization moved one of its repair buffers up to 58 um from where
repair had left it, and the buffer now drives a long wire alone. Lines from the
top-p04 path report::

  Startpoint: u_ingress.sc_last[3]$_SDFF_PP0_
       2    7.5   46.0  306.5  380.1 v rebuffer8199/Y (BUFx6f_ASAP7_75t_SL)
                                -24.5   slack (VIOLATED)

The same buffer heads the electrical report, with a slew of 669.4 ps against a
limit of 320 ps.

Fix
---

The flow now repairs setup once more on the legal placement, then legalizes
again and checks the placement (flow/ecr_router/place_finish.tcl). Lines from
the top-p05 log::

  place_repair: worst setup slack after repair 5.4 ps
  place_finish: worst setup slack after legalization -24.5 ps
  place_finish: worst setup slack after the second repair 42.1 ps

The worst end is now ``u_gl_master.issue_beat[1]`` at 42.1 ps, and no SRAM
input is among the ends listed in the report.

Results
-------

==========================================  =========  =========
Figure                                      top-p04    top-p05
==========================================  =========  =========
Worst setup slack at SS, func (ps)          -24.5      42.1
Total negative slack (ps)                   -24.5      0.0
Worst SRAM input slack, estimate (ps)       45.2       not listed
Worst hold slack, ideal clocks (ps)         -6.8       -6.8
Pins over their slew limit                  5          4
Cells after placement                       37,444     37,463
Buffers                                     7,104      6,995
Cell area (um2)                             5,873.4    5,785.7
SLVT cells                                  6.2%       11.2%
Utilization (cells, taps, macros)           80.9%      80.9%
==========================================  =========  =========

The early sign-off run on the top-p05 placement passed all five of its checks
(lock, placement, constrained, exceptions and sdc).

Not checked
-----------

Clocks were ideal, there was no clock tree and nothing was routed. The second
repair resized 31,069 instances, 17,982 of them by threshold voltage, and the
SLVT share rose from 6.2% to 11.2%. Hold fails by 6.8 ps on one scan hop
(``u_cw_master.tdata[67]``, SI pin), which waits for the clock tree. The
``act_in[201]`` pins of three partitions exceed their slew limit of 294.0 ps by
14.4 ps. The chains were stitched with a copy of the common stitch script in
the build folder, not yet by the committed flow. The drop reports in this run
folder are the same files as in top-p03 and top-p04, so no drop estimate of
this placement was kept. The SRAM figure rests on the typical-only Liberty of
the SRAMs and is an estimate.

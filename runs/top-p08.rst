top-p08: the flow works to the capture-mode constraints
=======================================================

Top-p08 keeps the outline and supply grid of top-p06 (M9 pairs under the bump
columns) and places the same RTL. Synthesis and placement now work to
capture.sdc instead of func.sdc, and the partition views carry arcs to
``shift_clk``. The functional, capture and shift modes are all reported on the
one placement.

Cause
-----

Up to top-p06 the flow worked to the functional mode, in which the control ring
runs on its own 5 ns clock. In the capture mode the ring inputs
(``ring_shift``, ``ring_apply`` and ``ring_din``) arrive on ``core_clk`` with
40% of the 740.7 ps period spent outside, which leaves about 444 ps for their
fan-out to the ring words. Timed in the capture mode, the top-p06 placement
failed setup by 322 ps at 175 ends (32.5 ns in all). No report of that timing
was kept in the run folder.

Fix
---

Synthesis and layout work to capture.sdc, which holds every functional path as
tight or tighter. Core paths to and from the shift phases are bounded by the
shift period in every mode (see top-p07). Lines from the placement log
(build/ecr_router/p08_place.log)::

  place_repair: worst setup slack before repair -87.7 ps
  place_repair: worst setup slack after repair 35.1 ps
  place_finish: worst setup slack after legalization 42.2 ps
  place_finish: worst setup slack after the second repair 55.4 ps

The early sign-off run on this placement passed in all three modes::

  PASS  constrained  26 of 26 items passed, 138 s
  PASS  exceptions   3 of 3 items passed, 138 s
  PASS  sdc          31 of 31 items passed, 142 s

Results
-------

==========================================  ==========  =========
Figure                                      top-p06     top-p08
==========================================  ==========  =========
Worst setup slack at SS, func (ps)          44.9        55.4
Worst setup slack at SS, capture (ps)       -322        55.4
Worst setup slack at SS, shift (ps)         not run     177.8
Total negative slack, capture (ps)          -32,500     0.0
Worst SRAM input slack, estimate (ps)       not listed  58.2
Worst hold slack, ideal clocks (ps)         -8.8        -8.7
Cells after placement                       37,532      37,924
Cell area (um2)                             5,875.4     5,919.8
SLVT cells                                  8.7%        6.3%
Utilization (cells, taps, macros)           80.9%       81.0%
Drop estimate, VDD                          1.08%       1.08%
Drop estimate, VSS                          1.30%       1.29%
==========================================  ==========  =========

The worst end in the functional and capture modes is
``u_cw_master.issue_beat[1]``, followed by the write data of gather SRAM 1. In
the shift mode the worst ends are the ``act_in[374]`` pins of three partitions.

Not checked
-----------

Clocks were ideal, there was no clock tree and nothing was routed. Hold fails
by 8.7 ps on one scan hop (``u_cw_master.tdata[72]``, SI pin), which waits for
the clock tree. The SRAM figures rest on the typical-only Liberty of the SRAMs
and are estimates. The drop estimate assumes 50 mW a partition and 2 mW a top
SRAM, and the drop reports in this run folder are the same files as those of
top-p06, so the top-p08 figures (from runs.csv) have no report behind them. The
summary and timing files in build/ecr_router/runs/p08/reports/ are those of
the void run top-p07, and this run's own reports are in reports_func,
reports_capture and reports_shift. A trial global route on this placement gave
41,086 tracks of overflow, which top-p09 and top-p10 take up.

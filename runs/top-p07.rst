top-p07: void, false cross-clock paths at the partition pins
============================================================

Top-p07 was the first run in which synthesis and placement worked to the
capture-mode constraints, and the first on the partition's new slow view,
which gives the partition's scan ports arcs to ``shift_clk``. The run is void.
Its figures come from false paths and say nothing about the placement.

Cause
-----

The four shift phases (``shift_clk0`` to ``shift_clk3``) were defined as clocks
in every mode. Through the new view, each partition pin was timed against its
phase as well as against ``core_clk``, and the constraints gave the two clocks
no relation. The timer then paired edges of unrelated clocks, some only tens
of picoseconds apart, and setup repair chased those paths. Lines from the
placement log (build/ecr_router/p07_place.log)::

  [WARNING STA-1010] clocks core_clk and shift_clk0 have no common period in reach.
  place_repair: worst setup slack before repair -1578.7 ps
  place_repair: worst setup slack after repair -743.4 ps
  place_finish: worst setup slack after the second repair -739.5 ps

A typical path from the timing report, launched by a phase and captured by
``core_clk`` 38 ps later::

  Startpoint: u_part1 (rising edge-triggered flip-flop clocked by shift_clk1)
  Endpoint: scan_out[8] (output port clocked by core_clk)
                   0.0 992500.0 992500.0   clock shift_clk1 (rise edge)
                   0.0 992538.0 992538.0   clock core_clk (rise edge)
                              -490.8   slack (VIOLATED)

Fix
---

The functional and capture constraints were changed to bound ``core_clk`` to
and from the phases by the shift period, as the shift-mode constraints already
did. Top-p08 ran with that change. Top-p13 later replaced the bound by holding
the phase gates at 0 in both modes.

Results
-------

==========================================  ============  =========
Figure                                      top-p07       top-p08
==========================================  ============  =========
Worst setup slack at SS, capture (ps)       -739.5        55.4
Total negative slack (ps)                   -1,384,436.9  0.0
Worst hold slack, ideal clocks (ps)         -4.9          -8.7
Cells after placement                       38,678        37,924
Buffers                                     7,850         7,329
Cell area (um2)                             6,090.3       5,919.8
SLVT cells                                  24.6%         6.3%
Utilization (cells, taps, macros)           81.0%         81.0%
==========================================  ============  =========

Not checked
-----------

The run has no folder of its own, and its netlist and DEF were overwritten by
top-p08. Its summary and timing reports were left behind in
build/ecr_router/runs/p08/reports/, and the same files appear in the
reports/ folders of top-p09 and top-p10. The figures of those runs are in
their reports_func, reports_capture and reports_shift folders. Clocks were
ideal, there was no clock tree and nothing was routed.

part-p01: first placement of the partition
==========================================

The first synthesis of the partition at ``TOPK_UNITS`` = 16 (part-s01) gave
56,073 cells and 8 SRAMs, against the 68,000 cells that were planned. The
committed RTL later gave 56,497 (part-s02), so the planned size is corrected to
about 56,500 cells. ``TOPK_UNITS`` stays at 16.

Outline
-------

The outline was sized again from the scan netlist of this run, so that cells,
taps and SRAMs fill 62% of the core after routing. Scan flops, port buffers
and taps were counted from the netlist and the floorplan. The other allowances
are estimates.

================================================  ============
Item                                              Area (um2)
================================================  ============
Cells after the scan swap (12,848 SDFH flops)     9,176
Port buffers (about 1,530 of ``BUFx2``)           112
Setup repair at placement (this run, measured)    234
Clock tree (about 600 buffers)                    70
Hold buffers, scan hops (about 0.3 a flop)        210
Hold buffers, SRAM inputs                         10
Repair after the clock tree                       240
Taps and end caps (3,005 cells)                   88
Cells at the end of routing                       10,140
SRAMs, 8 of 16.72 by 84 um                        11,236
================================================  ============

At 62% this needs a core of 34,480 um2. The die is 154.008 by 232.2 um (2,852
sites by 860 rows) and its core, 1.08 um inside, is 151.848 by 230.04 um or
34,931 um2, which gives 61.2% by the table. That is the planned outline to
within rounding, with about 450 um2 of the margin left unspent.

Each SRAM group is two columns of two macros, stacked flush with the top of
the core and with both columns' pins facing east (west group) or west (east
group). The 3.024 um channel between the columns has no rows. The south band
under the SRAMs is 61.8 um tall and spans the whole width.

Results
-------

Lines from the placement report::

  setup_wns_ps 31.7
  topk_loop_slack_ps 47.1
  utilization_pct 59.7
  slvt_pct 8.8
  bus_x_p10_um 45.6
  bus_x_p90_um 126.0

Timing is met at the slow corner with scan flops, clock gates, 5% derates and
22 ps of uncertainty, so the partition is not limited by its RTL at placement.
The worst path runs from an SRAM's read data through the BIST compare into
``u_bank_bist.fail`` (240 ps of SRAM clock-to-output). The top-k insertion
loop, from ``score`` through the 15-bit compare and the entry select into
``held_score``, has 47.1 ps of slack.

Cause and fix
-------------

The placement map shows the 521 flops of ``u_bus_stage`` in the leftover room
at the north edge and along the SRAM groups, 80 um apart at the 10th and 90th
percentiles. Bit i of the bus enters and leaves at the same height, so any x
on its line is equally short for the placer, and the flops fill whatever room
the top-k units leave. Many bits then turn north and back on M4 and M5 instead
of running straight on M6. The next run puts the bus stage in a soft region,
one column 3.024 um wide at mid-width, which the plan asks for.

The port buffers came out as ``BUFx3_ASAP7_75t_SL`` (1,529 SLVT cells, 2.5% of
all cells), the placer's default. The next run asks for ``BUFx2_ASAP7_75t_R``.

Not checked in this run
-----------------------

The floorplan check was not yet written. Hold is meaningless before the clock
tree and is left to that stage.

part-p09: a tie cell for each constant output
=============================================

Bits 12 to 9 of every gather-list entry are zero by the entry format, so 64
bits of ``gd_list`` are constant. Synthesis drives them from one tie cell
through a buffer for each port. The placer removes buffers before its
timing-driven placement, and that left one ``TIELOx1`` driving all 64 ports::

  Net scan_out[0]
   Pin capacitance: 320.00
   Number of loads: 64
   _100354_/L output (TIELOx1_ASAP7_75t_L)

The cell's limit is 46 fF. The flow's own load check passes over constant
nets, so the fault showed only in a report of that net. The net also kept
the name of ``scan_out[0]`` after the stitch had moved that port away, which
would confuse anyone reading the netlist.

A hook now runs before the placement repair and gives every output that
shares a tie net a ``TIELOx1`` of its own, placed by its pin, on a net named
after the port (``tie_gd_list_9``). The shared tie and its net go once nothing
reads them.

=========================================  =========  =========
Figure                                     part-p08   part-p09
=========================================  =========  =========
Tie cells                                  1          64
Largest load on a tie cell (fF)            320        5
Worst setup slack at SS (ps)               60.1       31.6
Top-k loop slack (ps)                      60.1       42.2
Worst port-group slack (ps)                64.1       35.7
Utilization (cells, taps, SRAMs)           59.7%      59.8%
SLVT cells                                 8.0%       7.3%
Drop, 99th percentile (mV)                 0.76       0.75
Gcell edges over capacity, trial routing   0          0
=========================================  =========  =========

Global placement and the chains are the same as in part-p08. The repair that
follows took another course, and the slacks moved by as much as a new draw of
the placement moves them. The worst port group is ``act_out`` at 35.7 ps.

The floorplan check passes. The views for the top and ``make
partition-early`` (with the design description the project now holds) come
from this placement.

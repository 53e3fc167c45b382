part-p03: SRAMs on the row grid
===============================

The floorplan check of part-p02 found the upper SRAM of every column off the
row grid::

  FAIL macro_grid: u_score_bank.g_ram\[1\].u_sram.u_ram at (20.844, 146.91) is off the site and row grid

An SRAM is 84 um tall, which is 311.1 rows, so an upper SRAM placed right on
top of the lower one starts between rows. The macro script now steps it by
312 rows (84.24 um), which leaves 0.24 um between the two, and lowers the
stack by one row to y = 62.64 um, so the pair still ends 0.24 um under the top
of the core. The chains were stitched with the fix of part-p02.

=======================  =========  =========
Figure                   part-p02   part-p03
=======================  =========  =========
Worst setup slack (ps)   28.8       37.6
Top-k loop slack (ps)    28.8       73.0
Utilization              59.7%      59.7%
SLVT cells               6.6%       7.9%
Floorplan check          4 failed   all passed
=======================  =========  =========

The slack moved by a new draw of the placement alone, since the SRAMs moved by
0.06 um. The early sign-off run on this placement passed its constraint and tap
checks. The netlist was still the working-tree one (see part-p04).

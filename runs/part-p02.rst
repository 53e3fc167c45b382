part-p02: bus column and the scan outputs
=========================================

This run added the soft region for the bus stage and asked for RVT port
buffers. The bus flops now stand in the column at mid-width::

  bus_x_p10_um 75.5
  bus_x_p90_um 77.2

=======================  =========  =========
Figure                   part-p01   part-p02
=======================  =========  =========
Worst setup slack (ps)   31.7       28.8
Top-k loop slack (ps)    47.1       28.8
Utilization              59.7%      59.7%
SLVT cells               8.8%       6.6%
Bus flops, x p10 to p90  45.6 to    75.5 to
                         126.0 um   77.2 um
=======================  =========  =========

The column splits the gather staging in the south band in two and pushes some
top-k units apart, and the loop lost slack. It still meets the clock with room,
and the same loop reached 73.0 ps in the next run with the placement drawn
again, so the difference is within what a new draw moves.

Cause and fix
-------------

The first run of the floorplan check on this placement failed every chain at
its end::

  FAIL chain_links: chain 0 does not reach scan_out[0]

In the database all eight ``scan_out`` ports and four constant bits of
``gd_list`` sat on one net. Synthesis drives every constant output from one
tie cell through a buffer of its own, and the placer's buffer removal before
timing-driven placement left the ports on the tie's net. The stitch then
freed that shared net eight times, so every chain's end buffer drove all
twelve ports.

The stitch now moves a scan output that shares its net onto a net of its own
before it adds the chain's end buffer. The check also follows pairs of
inverters that repair puts on a chain link, and fails on a link that arrives
inverted. With both changes all eight chains pass.

A second fault came to light in the check: the upper SRAM of each column sat
at y = 146.91 um, off the row grid, because 84 um is no whole number of rows.
The macro script now steps the upper SRAM by 84.06 um (part-p03).

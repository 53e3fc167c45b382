part-p08: denser M5 straps
==========================

The drop estimate of part-p07 (typical corner, flat activity of 0.2, every M6
strap as a source) put the 99th percentile of the cells' supply pins at
2.14 mV, against the partition's limit of 0.4% of 0.7 V, 2.8 mV. The limit
holds for the worst pin at the workload's power, and the flat activity is
only a guess, so 76% of the limit at the 99th percentile leaves too little.

The M1 and M2 rails contribute little at a 5.4 um strap pitch (about 0.2 mV at
the middle of a span by hand). Most of the drop is in the M2 to M5 via stacks
and in the M5 straps, which carry the current of a whole 5.4 um band up to
M6. Halving the M5 pitch halves both currents. This run places the M5 straps
every 2.7 um and leaves M6 as it was.

=========================================  =========  =========
Figure                                     part-p07   part-p08
=========================================  =========  =========
M5 strap pitch (um)                        5.4        2.7
Drop, median of pins (mV)                  0.66       0.30
Drop, 99th percentile (mV)                 2.14       0.76
Drop, 99.9th percentile (mV)               11.43      4.76
Gcell edges over capacity, trial routing   0          0
Worst setup slack at SS (ps)               32.8       60.1
Top-k loop slack (ps)                      61.1       60.1
Utilization (cells, taps, SRAMs)           59.8%      59.7%
SLVT cells                                 7.0%       8.0%
=========================================  =========  =========

The straps take 12% of the M5 tracks in place of 6%, and the trial global
route still finds no edge over capacity. The slack moved with the new draw of
the placement, since the pins moved to the new free tracks. The denser grid
stays.

The worst pins, up to 92 mV, remain those within 10 um of the root clock mux
and of the score bank's clock gate, which drive thousands of clock pins alone
before the tree is built. These figures are estimates at placement. The drop
limit is judged on the routed partition at the workload's power.

The floorplan check passes on this placement, and ``signoff run --early``
passes lock, placement (taps), sdc, constrained and exceptions in all three
modes. The views for the top (``ecr_partition.lef`` and one Liberty model for
each of SS, TT and FF, with the arcs of both clocks) come from this run.

Not checked
-----------

Detailed routing, where the denser straps could cost more than the trial
global route shows, has not been run. The power grid tool warns at 218 places
that it cannot put a via where a strap only partly covers an SRAM supply pin
at the SRAM's edge. Every supply shape is still connected by the other
straps, as the drop analysis reports.

part-r02: clock tree on the flow's own options
==============================================

part-r01 bounded the tree's skew with an option of the router's own, which
the flow settings can't hold. This run builds the tree with the stock
options only (``-sink_clustering_enable -repair_clock_nets``) from the same
placement (part-p09). The tree came out shorter, at 329 to 339 ps at SS
against 438 to 446 ps, with 481 buffers in place of 563 and the same 10 ps
of skew by the builder's own count.

With the shorter tree, the trial of root levels chose level 0 (the net of
the root mux) for the SRAM gate copies. Their gating checks then missed by
19 ps on ``scan_en`` after global route repair, because the copies are
clocked about 150 ps before the bank gate and the branch of the scan_en
tree that reached them was its last::

  [INFO LPN-0116] The worst path runs from scan_en to sram_clock_gate_west/SE,
  with slack -18.913.

The copies now take their test enable from the net of the scan_en port
buffer, so repair buffers a short branch of its own for them. Global route
repair then ended at +7.4 ps, and the last miss at the clock tree stage
(-5.4 ps from ``rst_n`` to the copies' enable) was closed there.

Results
-------

Figures from ``make partition-route-report`` on the routed database
(extracted wires, one corner a session, functional constraints).

===========================================  ==============  ==============
Figure                                       part-r01        part-r02
===========================================  ==============  ==============
Setup WNS at SS / TT / FF (ps)               31.8 / 137.9 /  19.7 / 145.3 /
                                             184.7           195.8
Hold WNS at SS / TT / FF (ps)                4.5 / 5.5 /     21.8 / 14.3 /
                                             3.3             8.1
Clock latency, mean at SS / TT / FF (ps)     432.5 / 306.9   382.3 / 264.5
                                             / 236.3         / 200.1
Clock slew at register pins, TT (ps)         31.6            32.3
Port registers from the mean, TT (ps)        19.2            6.5
SRAM clocks ahead at SS (ps)                 51 to 59        59 to 68
SRAM clocks ahead at TT (ps)                 31 to 37        34 to 41
SRAM clocks ahead at FF (ps)                 19 to 25        21 to 27
Hold cells, SRAM inputs (count, um2)         4, 0.2          9, 0.5
Hold cells, ports (count, um2)               2,011, 134.8    2,086, 130.8
Hold cells, scan hops (count, um2)           1,567, 96.8     1,243, 73.0
Hold cells, other (count, um2)               325, 19.6       258, 15.2
Hold cells, share of cell area               2.53%           2.23%
Cells (without taps and fill)                65,079          64,479
Cell area (um2)                              9,921.1         9,841.9
Utilization (cells, taps, SRAMs)             60.8%           60.6%
SLVT cells                                   7.0%            6.1%
Global route slack at SS (ps)                19.4            7.4
Global route overflow                        0               0
Detailed route violations                    0               0
===========================================  ==============  ==============

Of the port hold cells, 960 are port buffers that hold repair turned into HB
cells. Global routing cleared its first overflow (17,760 tracks) in five
rounds, and the tightest gcell reads 104% at (112.9, 63.8) um, by the lower
pin edge of the east SRAM group. M6, which carries the bus, is 41% used.

Sign-off
--------

Pending.

Not checked
-----------

Power, IR drop, antennas, DRC and LVS of the GDS were not run.

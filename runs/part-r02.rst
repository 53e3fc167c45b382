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

``signoff run`` with ``--only slack,clocks,electrical,placement,routing`` on
this run's routed DEF::

  PASS  placement    4 of 4 items passed, 28 s
  PASS  routing      6 of 6 items passed, 823 s
  PASS  electrical   19 of 19 items passed, 852 s
  PASS  slack        54 of 54 items passed, 854 s
  PASS  clocks       15 of 15 items passed, 3356 s
  figures: die_area_um2=35761 core_area_um2=34931 cell_area_um2=9841.9
  wire_length_um=5.4305e+05 period_ns=0.7407 setup_slack_ns=0.028691
  hold_slack_ns=0.007025

Worst slack by mode and corner, as sign-off read it (ps):

=========  ===========  ==========  ===========  ==========  ===========  ==========
Mode       Setup at SS  Hold at SS  Setup at TT  Hold at TT  Setup at FF  Hold at FF
=========  ===========  ==========  ===========  ==========  ===========  ==========
func       28.7         21.9        150.7        14.0        204.8        7.3
capture    28.7         21.9        150.7        14.0        204.8        7.3
shift      4,857.2      21.7        4,979.1      13.4        5,048.7      7.0
=========  ===========  ==========  ===========  ==========  ===========  ==========

The flow's own report read setup at SS 9 ps worse than sign-off, and hold at
FF 0.8 ps better. Shift hold at FF (the scan hops) is met at 7.0 ps.

Sign-off read a clock slew of 31.0 ps at TT (limit 60), port registers
within 9.1 ps of the mean (limit 30), a skew of 14.4 ps and a mean clock
arrival of 381 ps at SS (408 ps for shift_clk). Utilization is 60.6%
against 62%. The clocks check spent 56 minutes in its port audit, one mode
at a time at SS, so a full run of these checks takes about an hour.

Make targets
------------

``make partition-final`` with its own ``PART_BUILD`` (synthesis and
placement again, then the tree, routing and the final stage) reproduced this
run's routed DEF exactly in 2 min 36 s. The placed summary was identical to
part-p09's.

Not checked
-----------

Power, IR drop, antennas, DRC and LVS of the GDS were not run.

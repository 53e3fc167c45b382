top-p02: SRAMs grouped by bus, channels blocked, repair after resizing
======================================================================

The top keeps the outline of top-p01, a 673 by 290 um die with the four
partitions in a row and the ten SRAMs on the south edge of the 55.4 um strip.
This run placed a fresh netlist (top-s02, synthesized on the partition's
placed views) and changed four things in the floorplan and placement.

Changes
-------

The SRAMs are grouped by the bus they share. The four weight SRAMs, which share
their write data, stand left of the middle (165.3 to 256.3 um). The two gather
SRAMs and the four field SRAMs stand right of it (417.0 to 553.8 um).

The three channels between the partitions carry soft placement blockages, so
that the placer no longer parks repeaters there and bends strip paths up
through them. The blockages are soft because the channels' taps lie under
them.

The placement density was raised from 0.45 to 0.60, and setup repair now runs
after the design repair has resized and buffered the nets, ahead of
legalization (flow/ecr_router/place_repair.tcl).

Results
-------

Lines from the placement log (build/ecr_router/p02_place.log)::

  global_placement -density 0.6 -pad_left 0 -pad_right 0 -routability_driven -timing_driven
  place_repair: worst setup slack before repair -112.2 ps
  place_repair: worst setup slack after repair 13.3 ps

Detailed placement then gave 22.8 ps. The worst end is
``u_renorm.g_divide[13].remainder[49]``, followed by the tail data registers
of ``u_cw_master``.

==========================================  =========  =========
Figure                                      top-p01    top-p02
==========================================  =========  =========
Worst setup slack at SS, func (ps)          -396.8     22.8
Total negative slack (ps)                   -76,114.4  0.0
Worst SRAM input slack, estimate (ps)       -334.5     54.7
Worst hold slack, ideal clocks (ps)         20.5       20.3
Cells after placement                       42,476     39,998
Buffers                                     10,328     7,821
Cell area (um2)                             6,375.4    6,233.4
SLVT cells                                  9.3%       7.4%
Utilization (cells, taps, macros)           81.2%      81.1%
Placement density                           0.45       0.60
==========================================  =========  =========

A static drop estimate on this placement gave 1.16% on VDD and 1.38% on VSS,
against a limit of 2.0%. The run folder keeps no drop report, so these two
figures are taken from runs.csv.

Not checked
-----------

Clocks were ideal, there was no clock tree and nothing was routed. The scan
chains were still unstitched. The SRAM figure rests on the typical-only Liberty
of the SRAMs and is an estimate. The drop estimate assumes 50 mW a partition
and 2 mW a top SRAM. Two pins exceed the 320 ps slew limit, the worst at
``u_merge.rank_local[34]`` with 430.7 ps. The early sign-off run on this
placement failed "constrained" on 256 ``u_top_ctrl.gd_list_reg`` flops whose D
pins no clock reaches::

  FAIL  constrained  21 of 26 items passed, 132 s

That was an RTL matter, fixed in the top RTL of 10:11.

top-p01: stale netlist and provisional outline
==============================================

The first placement of the top put the four partitions in a row at the top of
a 673 by 290 um die, with the ten SRAMs on the south edge of the strip below
them. Setup failed by 396.8 ps at the slow corner in the functional mode, with
76.1 ns of total negative slack. The run had no setup repair after placement,
and the scan chains were left unstitched, because the common stitch script
could not yet number the top's chains from port 32.

Cause
-----

The placement database was stale. The rule that hands the netlist to the flow
copied the new netlist, but the flow takes that file as old (``-o``) and kept
``1_synth.odb``, which had been built with the provisional partition view. The
run therefore placed an old netlist with the provisional partition outline.

The SRAMs were split by index across both sides of the middle. The weight
and field SRAMs 0 and 1 stood left of it with gather SRAM 0, and those of
index 2 and 3 stood right of it with gather SRAM 1. The weight SRAMs share
their write data, so that bus and the merge and renorm logic behind it had to
reach both sides. That logic spread from about x = 98 to 560 um, and the
placer parked repeaters in the 10 um channels between the partitions, as the
placement picture (build/ecr_router/runs/p01/3_place.png) shows. The worst path
runs through a string of repeaters in ``u_merge``::

  Startpoint: u_merge.rank_slot[20]$_DFF_P_
  Endpoint: u_merge.slot_score[54]$_DFF_P_
       1   16.0  130.1  114.9  400.1 ^ load_slew13243/Y (BUFx2_ASAP7_75t_R)
       1   19.3  156.2  136.2  536.3 ^ load_slew13244/Y (BUFx2_ASAP7_75t_R)
       1    9.1   55.7  113.8  650.0 ^ load_slew13246/Y (BUFx3_ASAP7_75t_R)
                              -396.8   slack (VIOLATED)

The SRAM write data was late by as much again::

  u_combine_store.g_ram[3].u_weight_ram.u_ram/wd_in[10] (fakeram_256x64)  663.7  998.2 -334.5 (VIOLATED)

Fix
---

The netlist rule in flow/ecr_router/rules.mk now deletes ``1_synth.*`` and
every later stage whenever it copies a new netlist. Synthesis was run again on
the partition's placed views (top-s02). Top-p02 then grouped the SRAMs by
shared bus, blocked the channels and added setup repair after placement.

Results
-------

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
==========================================  =========  =========

Not checked
-----------

Clocks were ideal, there was no clock tree and nothing was routed. The 9,280
scan pins had no driver, so the scan paths were not timed. The SRAM figures
rest on the typical-only Liberty of the SRAMs against slow-corner cells and are
estimates. The electrical report lists five pins over the 320 ps slew limit
(worst ``rebuffer10506/A`` at 375.0 ps). No drop estimate was made on this
placement.

top-p13 and top-p14: phase gates held at 0, every pin buffer kept
=================================================================

Top-p14 is the placement of record for the top. It uses the committed flow
end to end on the 673 by 300 um outline of top-p10, with the eight top scan
chains stitched by the common script (ports 32 to 39). These two runs changed
the functional and capture constraints, the handling of the pin buffers and,
in top-p14, the top RTL.

Phase gates held at 0 (top-p13)
-------------------------------

After top-p07 the shift phases were still defined as clocks in the functional
and capture modes, bounded against ``core_clk`` by the shift period. With the
phases defined there, every partition input belonged to a domain of
``core_clk`` and ``test_clk``, and the crossings check on top-p12 counted 2,920
signals between the top and the partitions as clock crossings::

  FAIL  crossings    7 of 10 items passed, 69 s
        fail unlisted/func: 2920 crossings with no [[crossing]] entry: part_rst_n[3] (core_clk) to u_part3.rst_n (core_clk+test_clk), ...

The test clock is held low in both modes, so the output of each phase gate is
constant. The functional and capture constraints now hold each phase gate's
output at 0 by case analysis, in place of the phase clocks and their bounds.
The partitions then see ``core_clk`` alone. On the top-p12 placement the
crossings check passed 9 of 10 items, and the early sign-off run needed 34
exceptions in place of 40 (12,866 excepted ends in place of 37,306). The item
left was in the RTL. ``BIST_FAIL`` and ``BIST_BUSY`` reached their ring
synchronizers through logic, which the top RTL of 11:01 replaced by a register
each.

Top-p13 placed the top with the new constraints at +30.2 ps in the functional
and capture modes. Its placement showed 117 ingress pins whose buffers had
been taken out by setup repair, which removes pin buffers for speed.

Pin buffers kept (top-p14)
--------------------------

Setup repair now starts by marking every pin's buffer ``dont_touch`` and
buffering each input that has none (flow/ecr_router/place_repair.tcl). The
clock pins wait for the clock tree. Top-p14 also placed the top RTL of 11:01
(30,003 own cells, 8,742 registers). Lines from the placement log
(build/ecr_router/p14_place.log)::

  place_repair: 2 input pins buffered, 2038 pin buffers kept
  place_repair: worst setup slack before repair -40.8 ps
  place_finish: worst setup slack after the second repair 65.2 ps

The crossings check and the early sign-off run on top-p14 both pass::

  PASS  crossings    10 of 10 items passed, 56 s
  PASS  constrained  26 of 26 items passed, 136 s
  PASS  sdc          31 of 31 items passed, 138 s

Results
-------

==========================================  ==========  ==========  ==========
Figure                                      top-p12     top-p13     top-p14
==========================================  ==========  ==========  ==========
Worst setup slack at SS, func (ps)          46.4        30.2        65.2
Worst setup slack at SS, capture (ps)       46.4        30.2        65.2
Worst setup slack at SS, shift (ps)         177.0       161.6       161.6
Total negative slack, all modes (ps)        0.0         0.0         0.0
Worst SRAM input slack, estimate (ps)       88.4                    70.3
Worst hold slack, ideal clocks (ps)         20.5        20.3        20.4
Cells after placement                       38,424      38,320      38,401
Registers                                   8,740                   8,742
Buffers                                     7,555                   7,710
Cell area (um2)                             5,965.9     5,961.4     5,978.9
Utilization (cells, taps, macros)           78.3%                   78.3%
SLVT cells                                  5.8%                    6.0%
Overflow at trial global route (tracks)     160         205         397
Hottest gcell                               105%                    108%
Drop estimate, VDD                          1.30%                   1.30%
Drop estimate, VSS                          1.24%                   1.24%
Crossings check items passed                7 of 10                 10 of 10
==========================================  ==========  ==========  ==========

Blank cells are figures that were not kept for top-p13, which has no run
folder. Its figures come from build/ecr_router/p13_place.log and runs.csv.

In top-p14 the worst end of the functional and capture modes is
``u_top_bist.mismatch_reg[6]``, and the worst shift-mode ends are the
``act_in[367]`` pins of the partitions. The electrical report lists no pin over
its slew or capacitance limit, where top-p12 had six partition bus pins over
their slew limit. The top floorplan check passes.

Not checked
-----------

All timing is at the slow corner with ideal clocks, and there is no clock tree
yet, so hold says little and the three clock pins are still unbuffered.
Nothing has been routed beyond the trial global route, which leaves 397 tracks
of overflow (hottest 108%, 0.1% of the die over capacity). The overflow grew
from 160 in top-p12 and was not taken further. Top-p14 changed the RTL and the
pin buffers at once, so its 35 ps gain over top-p13 is not assigned to either.
The shift-mode slack fell from 177.0 to 161.6 ps between top-p12 and top-p13,
and the cause was not looked into. The SRAMs have a typical view only, so
every path that starts or ends at one is an estimate. The drop estimate
assumes 50 mW a partition and 2 mW a top SRAM. The crossings check does not
see crossings inside the partition and does not search the shift mode.

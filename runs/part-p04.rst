part-p04: placement of the committed RTL
========================================

Runs part-p01 to part-p03 all placed the netlist that synthesis made from the
RTL in the working tree at 09:47, before its commit. The make rules had passed
the synthesized netlist to the flow as a file that is never remade, so a newer
netlist did not restart the flow. They now mark only the flow's own
synthesis input as never remade, and a new netlist or new constraints restart
the flow at its first stage. This run is the first one on the committed
partition RTL.

Results
-------

Lines from the placement report and the floorplan check::

  setup_wns_ps 41.1
  setup_tns_ps 0.0
  topk_loop_slack_ps 61.8
  utilization_pct 59.9
  slvt_pct 8.3
  PASS chains: 8 chains of 1606 to 1607 cells
  PASS chain_cells: 12849 scan flops, each on one chain, and no plain flop left
  check_floorplan: all passed

=========================================  =========  =========
Figure                                     part-p03   part-p04
=========================================  =========  =========
Synthesized cells                          56,237     56,497
Worst setup slack at SS (ps)               37.6       41.1
Top-k loop slack (ps)                      73.0       61.8
Cells after placement                      60,790     61,193
Cell area after placement (um2)            9,547.5    9,590.2
Utilization (cells, taps, SRAMs)           59.7%      59.9%
SLVT cells                                 7.9%       8.3%
Gcell edges over capacity, trial routing   not run    2
=========================================  =========  =========

The worst setup slack is 41.1 ps at the slow corner against the placement
target of -37 ps. The top-k insertion loop, from the registered input score
through the 15-bit compare to the select of 48 entry bits, has 61.8 ps of
slack, with 8.3% SLVT cells in the whole partition against the cap of 28%.
Every port group meets its budget with at least 86.2 ps to spare (``act_out``).
A trial global route of the placed partition found 2 gcell edges over their
adjusted capacity by 2 tracks, with free tracks beside them.

SRAM hold
---------

At the fast corner with ideal clocks the 1,104 SRAM inputs have at least
20.7 ps of hold slack, because their paths pass the BIST mux and wires of 20 to
80 um. The estimate below assumes 12 ps for each hold buffer.

=====================================  ==============  =======
SRAM clock against its registers       Inputs short    Buffers
=====================================  ==============  =======
50 ps early                            0               0
on time                                0               0
25 ps late                             2               2
50 ps late                             65              84
75 ps late                             276             550
=====================================  ==============  =======

Bringing the SRAM clocks about 50 ps early, as planned, leaves no SRAM input
to repair at placement. The figure after the clock tree depends on the tree's
real skew and is still open.

Early sign-off
--------------

``signoff run --early`` on this placement passed lock, placement (taps),
sdc, constrained and exceptions in all three modes, which ends in SIGNOFF
PARTIAL as an early run does. The design description that it needs did not
exist yet, so the run used a provisional one outside the project with the
partition's RTL files, both clocks and ``rst_n`` as a synchronous reset.

Not checked
-----------

Hold and clock skew wait for the clock tree. The views of this placement have
ideal clocks, so their clock-to-output and setup figures leave out the tree.

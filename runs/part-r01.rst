part-r01: clock tree, routing and GDS of the partition
=======================================================

The placed partition of part-p09 was taken through the clock tree, global
and detailed routing, fill and the GDS merge, with both corners loaded from
the clock tree on. The tree is built from the root clock mux with clock
wires estimated on M5. This run bounded the tree's skew at 25 ps with an
option that only the router has, so part-r02 builds the tree again without
it. Timing repair runs in the
clock tree hook after the constraints are read again, so that the port
budgets follow the built tree. The HB delay cells are free for hold repair
in both repair stages.

SRAM clocks
-----------

The SRAM clock pins are taken off the tree before it is built and hung on it
afterwards. The first tries tapped them from the bank gate's own tree, one
buffer for each SRAM or for each side. Every tap came out 10 to 110 ps
*behind* the registers that write the SRAMs. The bank gate sits mid-core at
(81, 115) um, its output is already at 304 ps at SS, and the SRAM clock pins
lie up to 180 um away at the top corners, so the wire out to them costs more
than the whole lower half of the register tree::

  304.0 ^ u_score_bank.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
  354.0 ^ clkbuf_0__013875_/Y (BUFx12_ASAP7_75t_R)
  452.4 ^ sram_clock_west/Y (BUFx12f_ASAP7_75t_R)
  507.6 ^ sram_clock_tap_1_0/Y (BUFx12f_ASAP7_75t_R)
  511.4 ^ u_score_bank.g_ram[0].u_sram.u_ram/clk (fakeram_256x128)

The hook now copies the bank gate once for each side (``sram_clock_gate_west``
and ``_east``, same enable and test enable) and places each copy beside its
four SRAMs, with a BUFx12f at every SRAM clock pin. Each copy is clocked from
the level of the root tree whose trial lands nearest 50 ps ahead at SS, which
was level 1 (the trunk below the mux). A first version clocked the copies
straight from the trunk, and their gating checks failed by up to 89 ps,
because the long wire gave the gate a 182 ps clock slew and 93 ps of setup
time. A BUFx12f beside each copy fixed that, and repair closed the last
8 ps at global route.

Results
-------

Figures after routing come from ``make partition-route-report`` (extracted
wires, one corner a session, functional constraints). Those at placement are
part-p09's, with ideal clocks.

===========================================  =========  ==============
Figure                                       part-p09   part-r01
===========================================  =========  ==============
Setup WNS at SS / TT / FF (ps)               31.6 (SS)  31.8 / 137.9 / 184.7
Hold WNS at SS / TT / FF (ps)                16.4 (SS)  4.5 / 5.5 / 3.3
Clock latency, mean at SS / TT / FF (ps)     ideal      432.5 / 306.9 / 236.3
Clock slew at register pins, TT (ps)         ideal      31.6
Port registers from the mean, TT (ps)        ideal      19.2
SRAM clocks ahead at SS / TT / FF (ps)       ideal      51 to 59 / 31 to 37 / 19 to 25
Hold cells, SRAM inputs (count, um2)                    4, 0.2
Hold cells, ports (count, um2)                          2,011, 134.8
Hold cells, scan hops (count, um2)                      1,567, 96.8
Hold cells, other (count, um2)                          325, 19.6
Hold cells, share of cell area                          2.53%
Cells (without taps and fill)                61,199     65,079
Cell area (um2)                              9,567.4    9,921.1
Utilization (cells, taps, SRAMs)             59.8%      60.8%
SLVT cells                                   7.3%       7.0%
Clock tree buffers                                      563, 8 SRAM taps, 2 gate copies
Global route overflow                                   0
Detailed route violations                               0
===========================================  =========  ==============

Among the port hold cells are 896 port buffers that hold repair turned into
HB cells. Repair added 1,155 hold cells after the tree and 1,713 at global
route. Global routing had no overflow after five rounds (the tightest gcell
at (109.4, 65.0) um reads 103%), and the detailed router ended its eighth
pass with no violation.

Sign-off
--------

``signoff run`` with ``--only slack,clocks,electrical,placement,routing`` read
the routed DEF of this run::

  PASS  placement    4 of 4 items passed, 22 s
  PASS  routing      6 of 6 items passed, 892 s
  PASS  electrical   19 of 19 items passed, 914 s
  PASS  slack        54 of 54 items passed, 915 s

The clocks check was stopped after 40 minutes in its port audit, once
part-r02 had replaced this layout, so it has no verdict for this run.

Not checked
-----------

Power, IR drop, antennas, DRC and LVS of the GDS were not run. The SRAM
clocks lead by less at FF than at SS (19 to 25 ps), because the tree runs
at about half the delay there. Hold at the SRAM inputs is met at FF with four
hold cells.

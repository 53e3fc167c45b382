top-r01: clock tree, routing and GDS of the top
===============================================

The placement of record (top-p14) was taken through the clock tree, global
and detailed routing, fill and the final stage, with both corners loaded from
the clock tree on and the partition's routed views and GDS (part-r02). The
run reached a routed database with no router violations and a merged GDS, but
it does not meet timing at SS, so it is a record of where the tree and the
repairs stand, not a layout to sign off.

Clock tree
----------

The tree is built from the core clock port with the flow's own options. The
builder counts the partitions' insertion delay from their views, and the
SRAM clock pins are taken off the tree before it is built. After the tree,
``cts_repair.tcl`` does three things by hand:

- Each SRAM clock gate gets a copy for each side of the strip that its SRAMs
  lie on (6 groups on 4 gates), with a BUFx12f at every SRAM clock pin. The
  trunk's levels are about 190 ps apart, so each group is clocked from the
  tree net within 80 um that leaves it most ahead, and BUFx4f delay buffers
  (7 to 10 a group) bring it back to about 50 ps ahead at SS.
- Each partition's ``core_clk`` pin is delayed (5 or 6 BUFx4f) until its
  arrival plus the view's insertion delay (392.7 ps at SS) meets the mean
  arrival at the top's registers.
- Each shift phase is routed from its gate to its partition through three
  evenly spaced BUFx12f.

Log lines of the tree stage::

  cts_repair: registers at 705.6 ps on average at slow, partition insertion 392.7 ps
  cts_repair: u_part0 clock pin on 5 delay buffers, at 316.3 ps at slow
  cts_repair: shift mode hold after repair 5.4 ps
  cts_repair: SRAM groups ahead of their writers at slow: 46.9 40.1 41.8 37.2 37.0 47.8 ps
  cts_repair: SRAM groups ahead of their writers at fast: 34.1 24.4 29.4 21.6 30.5 34.4 ps

Before the partition pins were delayed, they arrived at about 200 ps at SS,
so the partitions' flops ran about 100 ps ahead of the top's registers
(705 ps on average).

Shift-mode hold is repaired in the tree stage by switching the constraints to
shift mode and back, because capture mode holds ``scan_en`` at 0 and the
phases low and so leaves the scan hops untimed.

Results
-------

Figures from ``make top-route-report`` on the routed database (extracted
wires, one corner and mode a session). The placement figures are top-p14's,
with ideal clocks at SS.

==========================================  ==============  ==============
Figure                                      top-p14         top-r01
==========================================  ==============  ==============
Setup WNS, func / capture at SS (ps)        65.2 / 65.2     -120.7 / -120.7
Setup TNS, func at SS (ps)                  0.0             -59,817.3
Setup WNS, func / capture at FF (ps)                        102.7 / 100.2
Setup WNS, shift at SS / FF (ps)            161.6           76.5 / 407.3
Hold WNS, func / capture at SS (ps)         20.4            11.3 / 11.3
Hold WNS, func / capture at FF (ps)                         1.7 / 1.7
Hold WNS, shift at SS / FF (ps)                             -477.8 / -286.7
Register clock latency, mean SS / FF (ps)   ideal           671.3 / 359.7
Register clock latency, max SS (ps)         ideal           686.2
Clock slew at registers, SS / FF (ps)       ideal           40.6 / 22.5
Port registers from the mean, SS (ps)       ideal           -33.9 to +12.7
Partition clock pins at SS (ps)             ideal           306.0 to 322.6
SRAM clocks ahead at SS / FF (ps)           ideal           31 to 45 / 23 to 32
Shift phase pins, from each edge, SS (ps)   ideal           357 / 207 / 242 / 334
Hold cells, SRAM inputs (count, um2)                        14, 0.8
Hold cells, partition pins (count, um2)                     4,759, 371.8
Hold cells, ports (count, um2)                              4,471, 293.2
Hold cells, scan hops (count, um2)                          1,768, 114.1
Hold cells, other (count, um2)                              1,747, 108.7
Hold cells, share of cell area                              12.34%
Cells (without taps and fill)               38,401          55,597
Cell area (um2)                             5,978.9         7,199.3
SLVT cells                                  6.0%            14.8%
Utilization (cells, taps, macros)           78.3%           79.1%
Global route overflow (tracks)              397 (trial)     18, then 164
Detailed route violations                                   0
==========================================  ==============  ==============

The tree builder made 490 buffers for 8,746 sinks. Global routing ended its
first pass with 18 tracks over on one edge (tightest gcell 104% at
(142.5, 54.7) um), and after repair 164 edges over their adjusted capacity,
all with free tracks. The detailed router ended with no violation and the
final stage merged the partition's routed GDS (``6_final.gds``, 195 MB).

Why setup fails
---------------

Every failing end at SS is a port path, and the worst are the ingress inputs::

   729.4  729.4   clock network delay (propagated)
   333.3 1062.7 v input external delay
  103.2 1234.6 v hold21478/Y (HB4xp67_ASAP7_75t_R)
   79.5 1441.2 v hold35370/Y (HB3xp67_ASAP7_75t_R)
   622.5 1363.2   clock network delay (propagated)
  -120.7   slack (VIOLATED)

The port budgets count from one register near the mean. With a tree of about
700 ps at SS, the 5% derates open about 70 ps between that register's late
arrival and the capturing register's early one, and hold repair, which sees
the same gap at FF, filled these paths with about 340 ps of delay cells at
SS. The tree is this long because the partition pins can't be reached in
less than about 200 ps from the port and must still lead by the partitions'
393 ps. After the tree, the flow's repair set the 32 partition scan inputs
apart and ended at -18.6 ps on 8 other ends, while a session of one corner
read -53 ps on bus and ingress inputs of the same database. The flow repairs
with both corners loaded, and it appears to pick another reference register
for the port budgets than a session of one corner does, so its repairs
under-estimate the port misses. Hold cells grew to 12.3% of the cell area,
against the 7% budget, most of them on partition pins and ports.

Shift hold fails only at the scan inputs of partitions 1 to 3 (32 ends). The
shift constraints count those inputs from a reference that leaves out the
partition's own insertion, and the partition's view asks for 314 ps of hold
there. The same paths are timed for setup in capture mode, where they fail
by 54 ps before routing, so no delay can meet both. They need a decision in
the constraints (for example, no capture-mode timing on the partitions' scan
inputs while ``scan_en`` is 0).

Not checked
-----------

``make top-route`` runs global and detailed routing in one call, so detailed
routing started before global routing had been judged, against the rule of
judging at global route. Sign-off was not run. Power, IR drop, antennas in
the GDS, DRC and LVS were not run. The spacing of the shift phases at the
partitions' flops depends on the partitions' insertion delay and was
estimated from the pin arrivals only. The clocks' slew and the ring domain's
latency (675.9 ps in capture at SS, 4.6 ps from the core registers' mean)
were read from the report but not checked against sign-off.

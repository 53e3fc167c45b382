Expert-choice router specification
==================================

The expert-choice router (``ecr_router``) takes the BF16 gate probabilities of a
512-token batch over 64 experts and lets each expert pick the tokens with its
highest scores, up to a capacity of 16. It keeps at most k experts for each token
(k at most 4), renormalizes the kept scores into BF16 combine weights, flags the
tokens that no expert kept for the residual path, and holds the combine weights
and the per-expert gather lists until the expert tiles read them. The block is
built in ASAP7 for 1.35 GHz (740.7 ps), and the chip places eight of them.

You will find the ports, formats, registers and resets in *Interface of the
expert-choice router*, which this page does not repeat.

Levels
------

You must keep the names below, because the specification's limits match them.

=========  =================  ======================  =========================  =============================================
Level      Module             Sign-off configuration  Planned cells (estimate)   SRAMs
=========  =================  ======================  =========================  =============================================
partition  ``ecr_partition``  ``ecr_partition.toml``  68,000 in each instance    8 ``fakeram_256x128``
top        ``ecr_router``     ``ecr_router.toml``     30,000 of its own          4 ``fakeram_256x64``, 4 ``fakeram7_256x32``,
                                                                                 2 ``fakeram7_64x256``
=========  =================  ======================  =========================  =============================================

As built, a partition has 56,285 logic cells (run part-r04) and the top 29,972
of its own (run top-r05).

The partition is placed as ``u_part0`` to ``u_part3``, and the modes are
``func``, ``shift`` and ``capture``. Partition n takes bits [128n+127:128n] of
both beats of a token, so the pins of its ingress slice lie under it.

Data flow
---------

1. Ingress writes each partition's 128-bit slice of a beat into the free buffer
   of its score bank, one half row a cycle, so a batch fills a buffer in 1,024
   cycles.
2. Pass 1 reads the buffer in token order, one token row a cycle, for 512
   cycles. Each top-k unit keeps the 16 best (score, token) pairs of its expert
   in a sorted list. Entries have a valid bit, any score displaces an empty
   entry, and the lists are cleared at the start of pass 1.
3. Entry capacity minus 1 of each list becomes the expert's threshold. Thresholds
   are held for two batches, so the next pass 1 can refill the lists.
4. Pass 2 reads the buffer again. Token t with score s is selected by an active
   expert when s is above the threshold score, or equal to it with t at most the
   threshold token. Each token's best four candidates go to the top.
5. The top keeps the best k of a token's 16 candidates, writes its combine word
   and returns keep feedback, and the partitions append the token to the gather
   lists of the kept experts.
6. The top collects the gather lists from one partition at a time (64 rows),
   and the stream masters send them with the 512 combine beats while later
   batches are processed.

A new score must be strictly greater to displace a held one, so ties go to the
lower token index. Ingress is credit-based, because a registered ready from the
partitions would arrive two or three beats late. The top holds a credit for each
bank buffer and gets it back at each ``st_buf_free`` pulse. Pass 2 starts only
when all four partitions have finished pass 1, the top has a free output buffer
and the previous gather dump is complete, and it does not stall once started. Slow
expert tiles therefore hold back pass 2, which holds its bank buffer and in turn
pauses ingress at a batch boundary.

Batch time
~~~~~~~~~~

=================================  ==============================
Step                               Cycles
=================================  ==============================
fill one buffer                    1,024
pass 1                             512
thresholds and pass 2 start        about 10 (estimate)
pass 2 up to its last read         512
turnaround after the fill          about 1,050 (estimate)
=================================  ==============================

Each buffer takes alternate batches and is busy for its fill plus the
turnaround, about 2,074 cycles, so back-to-back batches are accepted about
every 1,037 cycles. The sign-off bench of run top-r05 measures 1,038 cycles
against the 1,100 allowed.

``TOPK_UNITS`` sets the number of top-k units in a partition, from 8 to 16, and
the block is built with 16. With fewer units pass 1 repeats
ceil(16/``TOPK_UNITS``) times. At 8 to 15 the turnaround grows to about 1,600
cycles and a batch is accepted about every 1,300 cycles on average (at 8 units,
alternately about 1,040 and 1,540 cycles), which misses the
throughput target.

Units
-----

====================  ======================================================================  ======================
Unit (partition)      Contents                                                                Size
====================  ======================================================================  ======================
score bank            two buffers, each split by token half and by lanes (local experts       8 SRAMs of 256x128
                      0 to 7, 8 to 15), behind clock gates
top-k unit (16)       sorted list (15-bit score, 9-bit token, valid), registered input,       16 entries each
                      one-cycle compare and shift insertion, a clock gate per unit
threshold and mark    thresholds of two batches, pass 2 comparison, best four of 16           2 x 16 thresholds
gather staging        16 lists of (token, slot), appended in token order                      16 entries a list
bus stage             activation bus register, not reset                                      521 flops
bank BIST             march test of the bank
====================  ======================================================================  ======================

====================  ======================================================================  ======================
Unit (top)            Contents                                                                Size
====================  ======================================================================  ======================
ingress               beat registers under each partition, framing, credits, ``ing_ready``    2 credits
merge                 best k of 16, BF16 combine weights, residual flag, keep feedback
combine store         per buffer, weights in two 256x64 and indices, valid bits and           8 SRAMs
                      residual flag in two 256x32
gather store          one 64x256 per buffer, a row per expert                                 2 SRAMs
egress                ``cw_*`` (128 bits) and ``gl_*`` (256 bits) masters                     2 entries a stream
control ring          eight 16-bit words on ``ring_clk``, crossings into the core             128 flops
shift clock divider   two-bit counter, four clock gates, reset synchronizer
bus edge stages       activation bus register at each block edge                              2 x 521 flops
memory BIST           march test of the top's SRAMs, run through the ring
====================  ======================================================================  ======================

The kit's SRAM models drive unknown read data on each edge with the chip enable
low, so read data is captured only in the cycle after its read and stream beats
wait in the egress registers. ``fakeram7_64x256`` ships no model, so the project
supplies one.

Floorplan
---------

Partition
~~~~~~~~~

The outline is sized for 62% utilization after routing from the routed
partition of run part-r03, and it keeps under the specification's die area
goal of 35,000 um2.

==========================================================  ==========
Item                                                        Area (um2)
==========================================================  ==========
routed cells and taps (part-r03)                            9,930
8 SRAMs of 16.72 x 84 um                                    11,236
total                                                       21,166
core at 62%                                                 34,139
core of 151.74 x 227.88 um (2,810 sites by 844 rows)        34,579
die of 152.82 x 228.96 um, 0.54 um outside the core         34,990
==========================================================  ==========

The routed partition of run part-r04 fills this core to 61.1%. The core margin
is 0.54 um, because with 1.08 um the core under the goal is 34,170 um2, which
the routed partition filled to 62.1%.

Buffer 0 is a group of four SRAMs against the west edge and buffer 1 one
against the east edge, each two columns of two macros (168 um tall) whose pins
face a shared channel. The top-k units fill the middle and the bus flops stand
in one column at mid-width, with the bus on M6. Pass 2 logic, gather staging
and the port registers fill the band of about 60 um along the south edge. The
bus enters on the west edge and leaves on the east edge with bit i at the same
height on both. Every other partition port is on the south edge.

Top
~~~

Every macro is placed on a 0.576 um grid, a multiple of the M2 to M7 pitches.
The partitions stand at a step of 163.008 um, their width and a 10 um channel
rounded up to that grid.

=====================================================  ===========
Item                                                   Size (um)
=====================================================  ===========
four partitions                                        4 x 152.82
three channels (12 um allowed)                         3 x 10.188
bus edge columns (about 12 each) and core margins      26.35
die width                                              668.196
partitions                                             228.96
south strip                                            65.16
core margins and grid rounding                         2.61
die height                                             296.73
die area (goal 198,500 um2)                            198,274 um2
=====================================================  ===========

The strip's height is set by routing rather than by the SRAMs. The tallest top
SRAM (46.8 um) with its halo needs about 55 um, but a strip of that height left
so little room above the SRAM groups that a trial global route of run top-p09
overflowed by 10,923 tracks, against 137 at 65.2 um (top-p10). Each
partition's ingress slice, scan ports and port registers lie in the strip under
it. The merge, ring, divider and BIST lie in the middle, with the 10 SRAMs
beside them and the egress pins below.

Partitions route on M1 to M6 with supply pins on M6, and the top routes on M1
to M7, where its M7 straps drop onto the partitions' supply pins. M8 and M9
carry supply only. The bumps sit on a 50 um grid centred on the die, VDD and
VSS alternating in both directions, so each rail's bumps are about 70 um apart
and both nets need wide metal under every bump. Each net has a 2 um M8 strap
every 10 um and a 1.6 um M9 strap every 5.2 um, because the deck allows at most
2 um on M9. Each bump feeds the three or four M9 straps of its own net that
cross its 16 um footprint.

Cells from the platform's dont-use list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform bars the ``*xp*`` cells, and the layout flows pass that list to
every stage. Two kinds still appear in the final netlists.

* HB delay cells (``HB1xp67`` to ``HB4xp67``). The clock-tree and routed
  repairs free them on purpose for hold repair, since they give the most delay
  for their area. The routed-database repair of the top bars them again,
  because they take about 3.5 times their FF delay at SS, against 2.6 for a
  buffer, and the top's port paths were short of setup at SS.
* Small inverters and gates (``INVxp33``, ``INVxp67``, ``NOR2xp67``,
  ``NAND2xp67``, and at the top ``OAI21xp5``, ``NAND2xp5``, ``XOR2xp5``). The
  synthesized netlists hold none. The partition's netlist gains 9,009
  ``INVxp33`` at the floorplan stage, in the stock flow's timing repair ahead
  of placement, and the top's gain theirs there and in the repairs' logic
  rebuilds (cells named ``remap``), although the list is passed to each.

The final partition holds 6,432 ``INVxp33``, 976 ``NOR2xp67``, 247
``INVxp67``, 33 ``NAND2xp67`` and 3,326 HB cells (run part-r04). Every
sign-off check passes with them at both levels, the layout checks included
(drc, lvs, electrical, routing), so they are left in.

Spare cells
~~~~~~~~~~~

Both levels hold spare cells in their base layers, so that a logic fix can
be made by changing metal alone. The same step adds them at both levels,
right after global placement and the scan stitch, and each level's flow
settings give the cell mix, the grid pitch, the margin kept from macros and
blockages, and the least cell area that marks a grid square as logic.

The spares come in clusters of twelve cells and one tie cell:

==============  ====  =====  ===============================================
Cell            Vt    Count  Typical use in a fix
==============  ====  =====  ===============================================
``INVx2``       RVT   2      an inversion, or the select of a mux
``INVx4``       LVT   1      a stronger inversion on a path short of setup
``BUFx4f``      LVT   1      a repeater, or a buffer on a path short of setup
``NAND2x1``     RVT   2      a gate, or an inverter with both inputs joined
``NAND2x2``     RVT   1      a gate with a larger load
``NOR2x1``      RVT   2      a gate, or an inverter with both inputs joined
``AOI22x1``     RVT   1      an AND-OR term, or a NAND2 with one pair low
``OAI22x1``     RVT   1      an OR-AND term, or a NAND2 with one input of each
                             pair low
``AO22x1``      RVT   1      a 2:1 mux, with an ``INVx2`` on the select
``TIELOx1``     RVT   1      holds every input of the cluster low
==============  ====  =====  ===============================================

The kit has no mux cell, so the mux is an ``AO22x1`` and an inverter. Every
cell in the mix reduces to a smaller function with its spare inputs low or
joined, so a cluster needs no high tie. The Vt of a spare can't change in a
metal-only fix, because it is drawn in the base layers. The logic cells are
RVT, because a spare leaks for the life of the chip and most fixes correct
logic rather than speed, and no spare adds to the SLVT share. The two
drivers are LVT, for a fix on a path that is short of setup. None of the barred
cells (``*xp*``, ``*x1p*``) is used.

The block has no spare flops. The timer reports a flop whose clock is tied
as an unclocked register (seen on a probe flop in the placed partition).
Sign-off's constrained check requires that nothing is unconstrained, and the
flat timing check allows no unclocked flop in shift mode, so both would fail
on it. Sign-off itself was not run on the probe. The floorplan check also fails any
plain flop that is not on a chain. A flop clocked from the tree instead
would be a sink of the tree and draw clock power, and a dont_touch flop on a
clock net stops the tree builder. A fix that needs a register therefore
needs new base layers.

A cluster is placed at the centre of every grid square whose placed cells
cover at least the given share of the square. Where the centre meets a
macro's halo or a blockage, the cluster moves along its row and then to the
square's other rows, nearest first, and a square with no clear row gets
none. In the partition the clusters cover the top-k units, the bus column
and the south band of pass 2 logic, gather staging and port registers, and
none stands over the SRAMs or in their pin channels. In the top they cover
the strip, including the band between the SRAMs and the partitions, and the
bus edge columns. The channels between the partitions are kept clear by
their blockages.

=========  =====  ========  ========  =====  ===========  ======================
Level      Pitch  Min area  Clusters  Cells  Area (um2)   Share of cell area
=========  =====  ========  ========  =====  ===========  ======================
partition  14 um  20%       92        1,104  118.0        1.2%
top        18 um  1%        105       1,260  134.7        2.3%
=========  =====  ========  ========  =====  ===========  ======================

The area includes the ties, and each share is of the level's cell area at
global placement. The partition takes about 1.2% because its routed
utilization may reach 62% and stood at 61.1% without spares (run part-r04).
With them it is 61.6% (run spare-r01). The top has no such bar, and its sparse strip takes
about 2%. Over the routed block the spares are 1.3% of the cell area.

Every input of a spare is on its cluster's tie net and every output is
open. The cells and the tie nets are dont_touch, so timing repair, resizing
and buffer removal leave them alone. A cluster's cells are named
``spare_cNNN_CELL_K`` (for example ``spare_c017_NAND2x1_1``), its tie
``spare_cNNN_tie`` and its tie net ``spare_cNNN_low``.

Metal-only fixes
^^^^^^^^^^^^^^^^

``make spare-list`` writes the free spares and ties of each routed level
to ``build/ecr_partition/spare_cells.csv`` and
``build/ecr_router/spare_cells.csv``, one line a cell with its instance,
master, location in um and orientation. A spare whose inputs have left its
tie or whose output drives a net is in use and is left off the list. The
target fails when a level has no free spare or its database is missing, and
``make spare-list-bad`` shows both failures.

To make a fix in metal, work on the level's routed database as follows.

1. For each new gate, take the nearest free spare of a suitable master from
   the list, measured from the pins that the gate will join. Every grid
   square that holds logic has a cluster, so the nearest is seldom more than
   a pitch away.
2. Clear dont_touch on the spare and on its tie net, since the database
   refuses to connect or disconnect either while it is set.
3. Disconnect the inputs that the fix uses from the tie net, and connect
   them and the output to the fix's nets. Inputs that the function does not
   need stay on the tie, or are joined to a used input. The tie cell stays
   in place even when its net has no load left.
4. Set dont_touch again on the tie net and on the remaining spares.
5. Reroute only the changed nets: an incremental global route around the
   edit, with the wires of every changed net removed, then detailed routing.
   No placement step may run, so that no cell moves.
6. Compare the result with the start database in sign-off's frozen check,
   keeping ``base_layers``, ``pins`` and ``outline``.

A fix may change these layers, and all others must stay as they are.

=========  ==================================  ===================================
Level      May change                          Must stay
=========  ==================================  ===================================
partition  signal wires on M2 to M6, and vias  the base layers, M1, the M1 and M2
           V1 to V5                            rails, the M5 and M6 straps and the
                                               M6 supply pins
top        signal wires on M2 to M7, and vias  the base layers, M1, the M1 and M2
           V1 to V6                            rails, the M5 to M7 straps, M8 and
                                               M9, and the partitions' layout
=========  ==================================  ===================================

The base layers are everything up to the cells' contacts. In ASAP7 the
cells also draw their wiring and pins on M1, so M1 stays too, and a spare
is reached through V1 from M2, the lowest routing layer at both levels. The
partition is one layout placed four times, so a fix in it changes all four
instances and must keep its pins and abstract as they are. Each level uses
only its own spares. The partition's lie inside its layout, which the top
sees as an abstract and crosses on M7 alone.

Release 1.2, the first metal-only fix
"""""""""""""""""""""""""""""""""""""

Release 1.2 adds APPLY_BUSY and REVISION to the STATUS word (interface
specification, "Control ring") by a change of metal on release 1.1's routed
top, with two mends of the top's control: the memory test starts only on an
edge that accepts no first beat, and the ring's hold register loads on every
apply edge, whatever the ring reset does on it. The
partition is release 1.1's, unchanged. The flow works as follows.

- ``make eco-start`` checks that the rebuilt routed databases of both levels
  are release 1.1's by the checksums in ``eco/start.md5`` (DEF and ODB of each
  level), and stops otherwise. It writes each level's start DEF from its
  database for sign-off's frozen check.
- ``make eco-sources`` applies ``eco/rtl.patch`` and the test patches to a
  copy of the sources in ``build/eco/src``, and ``make eco-synth`` synthesizes
  the patched RTL with the start's script and settings. Sign-off compares the
  final netlist with this netlist and the patched RTL.
- ``make eco-patch`` runs ``eco/patch.tcl`` on the start's routed database at
  4 threads, with the gates and connections of ``eco/changes.tcl``. It places
  each gate on the free spare of its master nearest to the centre of the pins
  that the gate joins (the drivers of the nets it reads, the pins it drives
  and the spares already picked for gates it is wired to), changes the
  connections, removes the wires of every changed net and routes them again
  with an incremental global route and detailed routing. No placement step
  runs. ``make eco-final`` writes the GDS.

Each changed bit of word 7 takes a mux, shift ? ring_din : value, in front
of the AND3 that loads the bit, whose C input moves from shift to rst. The
muxes read shift from a spare buffer on ring_shift's input buffer and !shift
from a spare inverter after it. APPLY_BUSY is request | pending | ring_apply,
a NAND2 of a NOR2 of the two handshake flags and a NOR2 used as an inverter on
ring_apply after the first of its two hold buffers. Each REVISION bit has its own mux, whose value input is
on !shift for a one (bit 12) and on its cluster's low tie for a zero (bits 13
to 15). To change a REVISION bit in a later fix, move that one input between
!shift (net ``eco_r12_shift_n``) and the tie net of the mux's cluster, and
raise the REVISION value by one in the same way.

The memory test's drain state starts the test on an AND5 that joins the
ingress idle terms with its other conditions. A spare AO22, its B inputs on
the tie, ANDs that output with ready_reg's QN and drives the AND5's four
loads, so the test starts only while ``ing_ready`` is low. The AND5 already
holds the core reset, so QN serves for !ing_ready. The hold register's 74
muxes are selected by an OR2 of !apply_edge and !rst, whose B input moves to
the low tie of cluster c009. No gate of the start loses its load. The patch
used 14 spares:

==============  ========================  ===================  ==========================
Gate            Spare                     Location (um)        Distance to pin centre (um)
==============  ========================  ===================  ==========================
shift           ``spare_c009_BUFx4f_0``   314.658, 10.395      5.4
shift_n         ``spare_c009_INVx4_0``    314.658, 10.125      0.3
apply_idle      ``spare_c009_NOR2x1_1``   316.818, 10.125      2.2
apply_n         ``spare_c009_NOR2x1_0``   315.954, 10.125      3.4
apply_busy      ``spare_c009_NAND2x1_1``  315.090, 9.855       1.6
status_bit9     ``spare_c009_AO22x1_0``   317.925, 9.855       1.7
revision_0      ``spare_c009_AOI22x1_0``  316.818, 10.395      2.0
revision_0_n    ``spare_c009_INVx2_1``    314.388, 10.125      4.9
revision_1      ``spare_c009_OAI22x1_0``  317.412, 9.855       1.9
revision_1_n    ``spare_c009_INVx2_0``    314.334, 9.855       5.1
revision_2      ``spare_c026_AO22x1_0``   317.925, 27.675      18.7
revision_3      ``spare_c008_AOI22x1_0``  299.538, 10.125      18.9
revision_3_n    ``spare_c008_INVx2_0``    296.946, 10.395      13.7
drain_start     ``spare_c043_AO22x1_0``   319.113, 45.765      5.0
==============  ========================  ===================  ==========================

The router rerouted the 32 nets that the patch changed and no other. The
masks that changed, from the GDS of releases 1.1 and 1.2 (``make
eco-masks``), are M2 to M7 and V1 to V6. M1 and every layer below it, V7, M8
and M9 are unchanged, and so are the partitions' cells (runs eco-r01 and
eco-r03).

Capture mode clocks the ring's word 7 from the core clock, and its path
from ring_shift had 27 to 37 ps of setup slack at SS in release 1.1. A first
patch ORed the status select behind each AND3 with an AO22 from the nearest
cluster with one free, and missed setup by up to 115 ps. Taking shift and
!shift from the start's inverters next overloaded them (-69 ps on other ring
paths). The muxes in front of the AND3s, on a spare buffer and inverter of
their own, left the word-7 bits 14 to 28 ps of slack and every route report
within 0.2 ps of the start's. APPLY_BUSY takes ring_apply after the first of
the port's two hold buffers. The whole chain would have made it the slowest
input of bit 9, and taken from the port's own net it failed sign-off's rule
that a buffer stands between every port and its logic (run eco-r02). The
memory-test gate takes ready_reg, a flop, because ``ing_valid`` arrives late
in the cycle and two weak spares after it missed setup at SS (run eco-r03).

The procedure above did not foresee these points:

- The start must be shown to be the released one, by the checksums of its
  databases, before a patch is made.
- Sign-off's frozen check counts a V1 via under M1, where the DEF draws it.
  Each net that reaches a spare's pin therefore shows M1 changes made only of
  VIA12s. They are listed under ``frozen.except`` with that reason, and
  ``make eco-masks`` shows that the merged M1 mask is unchanged.
- The frozen check refuses a start that is byte for byte the final layout,
  so the unchanged partition's start is a DEF written from its database.
- A fix must find its timing margin in every mode, capture mode included,
  and keep the start's drivers within their load.

Clocks and modes
----------------

===================================  ============================  ========  =============  =============
Clock                                Source                        Period    Uncertainty    Modes
                                                                             setup, hold
===================================  ============================  ========  =============  =============
``core_clk``                         port                          740.7 ps  22 ps, 8 ps    func, capture
``ring_clk``                         port, asynchronous            5 ns      22 ps, 8 ps    func
``test_clk``                         chip's test controller        2.5 ns    300 ps, 8 ps   shift
``shift_clk0`` to ``shift_clk3``     gated from ``test_clk``       10 ns     300 ps, 8 ps   shift
===================================  ============================  ========  =============  =============

The slow corner is SS at 0.63 V and 100 C. A clock mux at the root of each
partition's tree selects ``shift_clk`` when ``test_mode`` and ``scan_en`` are
both high and ``core_clk`` otherwise, and the top has the same mux with phase 0.
While ``test_mode`` is high, a second mux clocks the ring domain from a leaf net
of the top's core tree. Every clock gate takes ``scan_en`` on its test enable
except the four in the divider.

Shift clock divider
~~~~~~~~~~~~~~~~~~~

The divider (``ecr_shift_divider``) is a two-bit counter on ``test_clk``, reset
from ``test_rst_n`` through a two-stage synchronizer. Its one-hot decode
enables four clock gates on ``test_clk``, so each phase is low whenever
``test_clk`` is low and no partition gets an extra edge when ``scan_en`` rises.
The following rules hold.

* The four phase gates have their test enables tied low. ``scan_en`` is high
  throughout shift and would otherwise open all four gates at once.
* All four gates stay closed until the counter's synchronized reset is released,
  so no phase gets a pulse while ``test_rst_n`` is low or as it rises.
* Phase n then passes test clock pulses 4j+n+3 (j = 0, 1, ...), counted from the
  first rising edge of ``test_clk`` after ``test_rst_n`` rises.
* At most one phase is enabled at a time, and each for one test clock cycle in
  four. The divider asserts both.

The counter, its gates and both stages of all three reset synchronizers are not
on scan chains. The synchronizers' flops have an asynchronous reset, which no
scan flop of the kit has.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The top's tree is built from LVT buffers over the top's registers. It starts at
a BUFx16f (LVT) right after the core clock mux, and that buffer takes the mux's
whole load. The SRAM clock pins and the partitions' ``core_clk`` pins are taken off
the clock net before it is built, so the tree builder neither balances the SRAMs
nor waits for the partitions' insertion delay, and each gets a branch of its own
afterwards.

* Partition clock pins. Each ``core_clk`` pin is fed from the ``core_clk`` port
  by its own chain of BUFx16f (LVT), one for about every 60 um of the way, the
  first beside the port. BUFx4f delay buffers at the pin are added while the
  pin's arrival plus the partition's insertion delay falls more than 5 ps
  short of the mean arrival at the top registers that trade data with that
  partition (its fan-in and fan-out) at SS. The insertion delay is the mean of
  the ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``core_clk`` in
  the partition's slow view, since the maximum runs to the partition's SRAM
  clocks.
* SRAM clocks. The SRAMs are grouped by clock gate and by side of the middle,
  and the second side of a gate gets a copy with the same enable and test
  enable. A BUFx12f beside each gate drives it, and a BUFx12f at each SRAM
  clock pin drives the pin. Each group hangs on the tree net within 80 um that
  arrives latest while leaving the group at least 50 ps ahead of the registers
  that write its SRAMs at SS. BUFx4f delay buffers, halfway between that net's
  driver and the group, then bring that margin down to 60 ps or less.
* Shift phases. Each phase runs from its gate in the divider to its partition's
  ``shift_clk`` pin through BUFx12f, one for about every 40 um and at least
  three. Phase 0 clocks partition 0 and, through the core clock mux, the top's
  registers. A shift-mode stage matches the two at FF, where hold binds, with
  BUFx4f delay buffers at the mux's phase 0 input when partition 0 is late, or
  at partition 0's pin when it is early, until the pin's arrival plus the
  ``max_clock_tree_path`` of ``shift_clk`` in the partition's fast view is
  within 5 ps of the top's registers. The route to partition 0 is long, and its
  wires keep about 77% of their SS delay at FF against 44% for the trees, so a
  match at SS left partition 0 over 100 ps late at FF. Phases 1 to 3 get
  BUFx4f delay buffers in front of their partitions' pins in the routed
  repair, on extracted wires, until each pin is as late as partition 0's.
  A buffer adds about twice as much at SS as at FF, more than the long route
  of phase 0 does, so the count is the one that leaves the smaller of the two
  corners' misses.
* Ring domain. In test mode the ring clock mux takes a leaf net of the core
  tree, and the ring flops hang on a tree of their own behind the mux.

Each partition's tree is built from LVT buffers, from a BUFx16f (LVT) right
after its root clock mux. Its eight SRAM clock pins are taken off the tree and
fed from two copies of the bank clock gate, one beside each SRAM group, each
driven by a BUFx12f and clocked from the level of the root tree that leaves
the SRAMs nearest to 50 ps ahead of their writers at SS. On the short tree of
run part-r04 even the earliest level, the root buffer's net, leaves them 45 to
54 ps behind their writers at SS, and SRAM input hold is met with 64 hold
cells. The copies take their test enable from the ``scan_en`` port buffer.
Each SRAM clock pin has a BUFx4f of its own, 5 um into the rows and 3 um below
the pin. A tap at the row end beside the SRAM's corner is far from a strap and
dropped VSS by 3.5 mV in run part-r03, against the partition's limit of 2.8 mV.

===============================================  ======================  ========
Figure                                           Value                   Run
===============================================  ======================  ========
top registers, mean clock latency, SS / FF       458.7 / 266.2 ps        top-r06
partition ``core_clk`` pins, SS                  189.3 to 204.5 ps       top-r06
top SRAM clocks ahead of their writers, SS       44 to 92 ps             top-r06
phase 0 spread at the flops, SS / FF             34.9 / 51.3 ps          top-r06
spacing of consecutive phases, SS, means         2,470 to 2,518 ps       top-r06
spacing of consecutive phases, FF, means         2,496 to 2,505 ps       top-r06
spacing of adjacent flops of two phases, SS/FF   2,439 to 2,549 ps       top-r06
partition register latency, SS / FF              279.7 / 176.3 ps        part-r04
partition SRAM clocks after writers, SS / FF     45 to 54 / 10 to 16 ps  part-r04
===============================================  ======================  ========

The partition pins' arrival and the top's SRAM clock lead come from the top's
route report (``make top-route-report``), the latencies from sign-off and the
phase figures from ``make flat-timing``.

Resets
------

Each reset asserts asynchronously and is released through a synchronizer,
and the flops behind it reset synchronously because ASAP7's scan flops have no
asynchronous reset. ``ing_ready``, ``cw_tvalid`` and ``gl_tvalid`` are also gated
by the asynchronous synchronizer output, so that no transfer completes on the
first edge of a reset. The interface section "Resets" gives what each reset does
and its minimum length.

Test
----

Scan chains are stitched by location after the first global placement. Chains
8n to 8n+7 are the eight balanced chains of partition n and shift on phase n.
Chains 32 to 39 are the top's, ring domain included, and shift on phase 0. No
chain crosses between phases. ASAP7's scan flop has only an inverted output, so
the chains invert as each netlist's chain listing states. Clock, reset, test and
scan ports pass between block and partition pins through buffers only, because a
registered ``scan_en`` would miss its change with the clocks stopped.

The memory BIST runs a march test on all 42 SRAMs at the core clock, started
and read through the ring. A start during traffic stops new batches at the next
batch boundary. The core finishes the accepted batches, a partly received one
included, until both streams have sent it, and then tests every SRAM.
``ing_ready`` stays low until BIST_DONE is set.

Budgets
-------

=============================  ==============================================================
Item                           Budget
=============================  ==============================================================
throughput                     at most 1,100 cycles a batch, printed by the workload run as
                               ``FIGURE batch_cycles N``
bus latency                    6 stages, 7 allowed
setup at SS after placement    worst slack at least -37 ps (5% of the period) with scan
                               flops, clock gates, 5% OCV and uncertainty
port skew                      37 ps at the port registers
static IR drop                 0.4% in the partition and 2.0% at the top, at the workload's
                               power
macro power                    3 mW per bank SRAM and 2 mW per top SRAM when active (accessed
                               by the workload), 0.2 mW when idle
SLVT                           at most 28% of the cells, reported for each level
hold buffers                   under 7% of the block's cell area, reported for each level and
                               by cause (SRAM inputs, ports, scan hops, other)
shift phases                   skew within 120 ps in each phase, adjacent phases 2.5 ns apart
                               within 250 ps at the flops, at SS and FF
utilization                    62% in each partition after routing
clock slew                     at most 60 ps at register clock pins at TT
=============================  ==============================================================

Port budgets
~~~~~~~~~~~~

Port delays outside the block are shares of the period of the port's clock. A
scan port is timed against the phase of its chain at the boundary.

===================  ===============  =======  ============  ===========
Ports                Clock            Outside  Outside (ps)  Inside (ps)
===================  ===============  =======  ============  ===========
``ing_*``            ``core_clk``     45%      333           407
``cw_*``, ``gl_*``   ``core_clk``     50%      370           370
``act_in``           ``core_clk``     55%      407           333
``act_out``          ``core_clk``     40%      296           444
``ring_*``           ``ring_clk``     40%      2,000         3,000
``scan_*``           phase (10 ns)    40%      4,000         6,000
===================  ===============  =======  ============  ===========

Each functional partition port is registered on both sides, and its cycle is
shared between partition and top as *Partition budgets* derives in its section
"Partition port budgets".

IR drop
~~~~~~~

The specification allows 3% static drop on each rail at 1.25 times the power of
each of two workloads, back-to-back batches and shift with a 50% toggle pattern
on every chain. Static drop is linear in current, so you have 2.4% at the
workload's power. The two levels' drops add, and the top takes 2.0% because its
current spreads on M9 from bumps that lie about 70 um apart on each rail.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAMs need about 50 ps of hold at all corners. Fixing that with five
buffers of 0.073 um2 on each of the top's 992 SRAM inputs would take about
362 um2, more than 7% of the top's own cell area (287 um2 of about 4,100 um2)
before any port or scan hop is fixed. The top's SRAM clock pins are therefore
clocked about 50 ps ahead of the registers that write them (see "Clock trees
as built"). The write paths can spare that setup because they run from a
register straight to the SRAM pins. The partition's SRAMs are clocked after
their writers and take 64 hold cells (run part-r04).

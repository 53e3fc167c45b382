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
turnaround, about 2,074 cycles. Back-to-back batches are therefore accepted
every 1,037 cycles (about 1,040), about 60 cycles inside the 1,100 allowed.

``TOPK_UNITS`` sets the number of top-k units in a partition, from 8 to 16 and
planned at 16. With fewer units pass 1 repeats ceil(16/``TOPK_UNITS``) times. At
8 to 15 the turnaround grows to about 1,600 cycles and a batch is accepted about
every 1,300 cycles, which misses the throughput target. Lower it only if a level
is too large for sign-off.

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

The outline is sized for 62% utilization after routing from estimates, and it is
sized again from the first scan netlist.

=======================================================  ==========
Item                                                     Area (um2)
=======================================================  ==========
68,000 cells as synthesized (about 0.135 um2 each)       9,200
scan flops (about 11,000, each 0.073 um2 larger)         800
hold buffers and repair                                  900
8 SRAMs of 16.72 x 84 um                                 11,236
total                                                    22,136
core at 62%                                              35,700
=======================================================  ==========

An outline of 154 by 232 um (2:3) has 35,728 um2 and gives 62.0%. Buffer 0 is
a group of four SRAMs against the west edge and buffer 1 one against the east
edge, each two columns of two macros (168 um tall) whose pins face a shared
channel. The top-k units fill the middle and the bus flops stand in one column
at mid-width, with the bus on M6. Pass 2 logic, gather staging and the port
registers fill the band of about 60 um along the south edge. The bus enters on
the west edge and leaves on the east edge with bit i at the same height on both.
Every other partition port is on the south edge.

Top
~~~

=========================================  ===========
Item                                       Size (um)
=========================================  ===========
four partitions                            4 x 154
three channels (12 um allowed)             3 x 10
bus edge columns and core margins          about 24
die width                                  about 670
partitions and south strip                 232 + 55
die height with core margins               about 300
=========================================  ===========

The strip's height is set by the tallest top SRAM (46.8 um) with its halo, and
its area is only about a third used. Each partition's ingress slice, scan ports
and port registers lie in the strip under it. The merge, ring, divider and BIST
lie in the middle, with the 10 SRAMs beside them and the egress pins below.

Partitions route on M1 to M6 with supply pins on M6, and the top routes on M1
to M7. M8 and M9 carry supply only, in a mesh under bumps at a 50 um pitch,
alternating VDD and VSS. Each rail's bumps are about 70 um apart, so M8 and M9
are wide under them and each bump feeds its M9 strap at several points. The
top's core tree brings the partition clock pins early by the partitions' own
insertion delay, and the four phases reach their partitions with matched delay.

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
While ``test_mode`` is high, a second mux clocks the ring domain from a point of
the top's core tree whose latency matches the core flops. Every clock gate takes
``scan_en`` on its test enable except the four in the divider.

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

The counter, its gates, both stages of its synchronizer and the first stages of
the other reset synchronizers are not on scan chains.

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
shared between partition and top as the partition budgets page derives in its
section "Partition port budgets".

IR drop
~~~~~~~

The specification allows 3% static drop on each rail at 1.25 times the power of
each of two workloads, back-to-back batches and shift with a 50% toggle pattern
on every chain. Static drop is linear in current, so you have 2.4% at the
workload's power. The two levels' drops add, and the top takes 2.0% because of
its thin M9 and sparse bumps.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The kit's SRAMs need about 50 ps of hold at all corners. Fixing that with five
buffers of 0.073 um2 on each of the top's 992 SRAM inputs would take about
362 um2, more than 7% of the top's own cell area (287 um2 of about 4,100 um2)
before any port or scan hop is fixed. Each SRAM clock pin is therefore tapped
about 50 ps ahead of the registers that drive it. The write paths can spare that
setup because they run from a register straight to the SRAM pins.

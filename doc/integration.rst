Integration notes
=================

The chip places eight ``ecr_router`` blocks, one for each expert cluster. Each
block is a top level with four instances of the hardened partition
``ecr_partition`` in a row over a strip that holds the top's own logic and ten
SRAMs, and it is handed over as one layout. The ports, formats and registers
are given in *Interface of the expert-choice router*.

Every layout figure on this page comes from the run named beside it. Runs
part-r04 and top-r05 are the layouts of release 1.0, and part-r05 and top-r06
those of release 1.1, with spare cells and balanced shift phases. The release
run of release 1.1 (release-r02, commit e21c459) rebuilt them byte for byte
and signed them off, as release-r01 did for release 1.0. Release 1.2 keeps the
partition and changes the top's metal alone (runs eco-r01 to eco-r03). Its
layouts passed every check of ``make signoff`` in run eco-r03, and it is not
yet declared, so its figures are those of that run.

Hand-off views
--------------

Build both routed levels first (``make partition-final top-final``). Then
``make handoff`` collects every view in ``build/handoff/`` and lists each file
with its size, md5 sum and origin in ``build/handoff/MANIFEST.txt``.
*Hand-off views* gives the file-by-file list.

================================================================  =========
View                                                              Level
================================================================  =========
abstract (LEF) with pins, obstructions and supply pins            partition
timing model (Liberty) at SS, TT and FF                           partition
GDS with the four partitions merged                               block
final netlist with the scan chains stitched, and chain listing    both
parasitics (SPEF) at SS, TT and FF                                both
constraints of ``func``, ``shift`` and ``capture``                both
pin order (CSV): name, edge, layer and centre of every pin        both
================================================================  =========

The partition's LEF and Liberty are the files that the top's sign-off reads.
The kit has one set of extraction rules, so the three SPEF corners share one
wire model. No abstract or timing model of the whole block is handed over, so
the block's abstract must be written from its GDS, and the block is timed from
its netlists, parasitics and constraints, with the partition either as its
Liberty view or flat.

The constraints refer their port delays to the mean clock arrival of the
block's registers (see "Port budgets"). They find that reference with
``at_mean_arrival``, an SDC procedure that they source from the sign-off
command's installation, so you need that file to read them unchanged.

Placement
---------

The die is 668.196 by 296.73 um (198,274 um2), with the core 1.08 um inside it.
The four partitions are placed R0 in a row, flush with the top of the core,
with a channel of about 10 um between them and a column of about 12 um at each
end for the activation bus flops. The strip below them is 65.2 um tall.

Reserve the whole outline on every layer. The block routes its signals on M1
to M7, and M8 and M9 carry its supply mesh and nothing else.

Pin order
~~~~~~~~~

Every pin except the activation bus lies on the south edge, on M5. Each group
below is spread evenly over its span, in the order listed from west to east,
and each bus in ascending bit order.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 44

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``act_in[520:0]``
     - west
     - M6
     - bit i at the height of ``u_part0``'s ``act_in[i]``
   * - ``act_out[520:0]``
     - east
     - M6
     - bit i at the height of ``u_part3``'s ``act_out[i]``, level with
       ``act_in[i]``
   * - ``ing_data[128n+127:128n]``, ``scan_in[8n+7:8n]``,
       ``scan_out[8n+7:8n]``
     - south
     - M5
     - under partition n (see below)
   * - ``cw_tdata``, ``cw_tvalid``, ``cw_tready``, ``cw_tlast``,
       ``ing_valid``, ``ing_ready``, ``ing_last``, ``core_clk``,
       ``core_rst_n``, ``test_clk``, ``test_rst_n``, ``test_mode``,
       ``scan_en``, ``ring_clk``, ``ring_rst_n``, ``ring_shift``,
       ``ring_apply``, ``ring_din``, ``ring_dout``, ``scan_in[39:32]``,
       ``scan_out[39:32]``, ``gl_tvalid``, ``gl_tready``, ``gl_tlast``,
       ``gl_tdata``
     - south
     - M5
     - middle of the south edge, centred on the die

The slices of partitions 0 and 3 lie at the west and east ends of the south
edge, outside the top's SRAMs. The slices of partitions 1 and 2 lie at the two
ends of the middle group, still under their partitions. The pin order CSV
gives the exact position of every pin.

The partition's own pins matter only if you open the block. The activation bus
is on M6, ``act_in`` on the west edge and ``act_out`` on the east edge with bit
i at the same height on both. Every other partition pin is on M5 on the south
edge, in these groups from west to east: the gather dump (``gd_*``), the keep
feedback (``fb_*``), the scan ports (input and output of each chain side by
side) with ``rst_n``, ``test_mode``, ``scan_en``, ``core_clk``, ``shift_clk``,
``cfg_*`` and ``st_*``, the candidates (``cd_*``) and the score write
(``sc_*``). Its supply pins are on M6.

Activation bus
~~~~~~~~~~~~~~

``act_out`` is ``act_in`` delayed by exactly 6 ``core_clk`` cycles, one
register stage at each block edge and one in each partition, against the
specification's 7. The stages are not reset, so ``act_out`` is unknown
for the first 6 cycles after power-up and after a test.

Clocks
------

=============  ==========  ===========================================================
Port           Frequency   Runs
=============  ==========  ===========================================================
``core_clk``   1.35 GHz    in ``func``, and as test controller pulses in ``capture``
``ring_clk``   200 MHz     in ``func``, with any phase relation to ``core_clk``
``test_clk``   400 MHz     in ``shift`` only, and held low otherwise
=============  ==========  ===========================================================

Inside the block, ``core_clk`` drives three kinds of branch. The top's tree
starts at the core clock mux, which selects phase 0 of the shift clock in
shift mode, and reaches the top's registers through a BUFx16f right after the
mux and LVT tree buffers. Each partition's ``core_clk`` pin has a branch of
its own from the port, with LVT BUFx16f repeaters about every 60 um and, where
the pin would come too early, BUFx4f delay buffers. The pin then leads the top
registers that trade data with that partition by the partition's own
insertion delay, so the partition's flops are clocked with them at SS. The
SRAM clocks leave the top's tree through their clock gates on branches of
their own, ahead of the registers that write the SRAMs.

=============================================  ==================  =======
Figure                                         Value               Run
=============================================  ==================  =======
top registers, mean clock latency, SS / FF     458.7 / 266.2 ps    top-r06
partition ``core_clk`` pins, SS                189.3 to 204.5 ps   top-r06
top SRAM clocks ahead of their writers, SS     44 to 92 ps         top-r06
=============================================  ==================  =======

The latency is sign-off's mean, and the other two figures come from the top's
route report (``make top-route-report``).

The mean latency of the top's registers is the insertion delay that your tree
must allow for at the ``core_clk`` pin, and it is the latency that the port
budgets count from. Balance the flops that exchange data with the block to the
pin's arrival plus that latency. The block's latency at FF is about 58% of
that at SS, so a tree that matches it at SS alone can leave the block's inputs
short of hold at FF.

``test_clk`` feeds the shift clock divider. Each of its four phases runs to its
partition's ``shift_clk`` pin on BUFx12f repeaters, one about every 40 um.
Phase 0 also clocks the top's registers through the core clock mux, and delay
buffers, at that mux input or at partition 0's pin, match the two at FF.
Delay buffers at the pins of partitions 1 to 3 bring their phases as late as
phase 0. In top-r06 phase 0 spread over 34.9 ps at SS and 51.3 ps at FF,
phases 1 to 3 over 31.2 and 24.8 ps, and each phase followed the one before
by 2,470 to 2,518 ps at SS and 2,496 to 2,505 ps at FF (mean arrivals), and
by 2,439 to 2,549 ps between the nearest and farthest flops of the two
phases, against the specification's 2.5 ns within 250 ps.

``ring_clk`` feeds the control ring through the ring clock mux, which takes a
leaf of the top's core tree instead while ``test_mode`` is high. The budgets
of phase 0 and ``ring_clk`` count from their own registers' mean arrival in
the same way as those of ``core_clk``. The top's route report gives both
means in every mode and corner.

Port budgets
------------

Each port's budget outside the block is a share of its clock's period. Inputs
are driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF in the
block's own timing.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 12 18

   * - Ports
     - Mode
     - Clock
     - Outside
     - Outside (ps)
   * - ``ing_valid``, ``ing_data``, ``ing_last``, ``ing_ready``
     - func, capture
     - ``core_clk``
     - 45%
     - 333.3
   * - ``cw_*``, ``gl_*``
     - func, capture
     - ``core_clk``
     - 50%
     - 370.4
   * - ``act_in``
     - func, capture
     - ``core_clk``
     - 55%
     - 407.4
   * - ``act_out``
     - func, capture
     - ``core_clk``
     - 40%
     - 296.3
   * - ``ring_shift``, ``ring_apply``, ``ring_din``, ``ring_dout``
     - func
     - ``ring_clk``
     - 40%
     - 2,000
   * - the same ring ports
     - capture
     - ``core_clk``
     - 40%
     - 296.3
   * - ``scan_in[8n+7:8n]``, ``scan_out[8n+7:8n]``
     - shift
     - phase n
     - 40%
     - 4,000
   * - ``scan_in[39:32]``, ``scan_out[39:32]``, every functional port
     - shift
     - phase 0
     - 40%
     - 4,000

The minimum outside delay is 0 for every port. ``scan_in`` takes no path
outside shift mode, because ``scan_en`` holds every scan flop on its D input.
``test_mode`` and ``scan_en`` are constant within each mode and are not timed.
The three resets are asynchronous. The constraints bound each one from its pin
to one period of its clock (740.7 ps, 5 ns and 2.5 ns), so that the assertion
reaches every synchronizer and the gated handshake outputs in time, and they
check no hold on them.

Every input and output delay counts from a register near the mean clock
arrival of the block's registers on that clock, at each corner, not from the
clock pin. In the chip the block therefore acts as a set of flops whose clock
pin is ``core_clk`` plus the latency given under "Clocks". When your flops are
clocked at that moment, the outside share above is exactly what your flop and
wire may take. Every picosecond by which your flops are clocked later comes
off an input's budget and is added to an output's, and every picosecond by
which they are clocked earlier comes off the hold margin of the inputs, whose
minimum budget is 0. The specification keeps the block's registers on port
paths within 37 ps of that mean.

The block meets hold on every input with the minimum of 0 in every mode and
corner, by 4.1 ps at least (``act_in[517]`` at FF, top-r06; 0.16 ps in
top-r05), so leave your paths into ``act_in`` no less than the minimum.

Resets
------

Each reset asserts asynchronously through its own synchronizer, and the clock
of its domain must run while it is low. ``ing_ready``, ``cw_tvalid`` and
``gl_tvalid`` fall at once with ``core_rst_n``. These minimum low times are the
interface's.

================  ======================  ====================  ==================================================
Reset             Minimum low time        Clock that must run   After it rises
================  ======================  ====================  ==================================================
``core_rst_n``    8 ``core_clk`` cycles   ``core_clk``          the top leaves reset at the second ``core_clk``
                                                                edge, the partitions one edge later, and
                                                                ``ing_ready`` rises after the third edge
``ring_rst_n``    4 ``ring_clk`` cycles   ``ring_clk``          the ring takes a shift or an apply from the third
                                                                ``ring_clk`` edge
``test_rst_n``    4 ``test_clk`` cycles   ``test_clk``          phase 0 passes the third test clock pulse (see
                                                                "Test controller")
================  ======================  ====================  ==================================================

The flops behind each synchronizer reset synchronously. The top's registers
take the core reset at the first ``core_clk`` edge after ``core_rst_n`` falls
and the partitions at the second, because the top registers each partition's
``rst_n``. The clock gates in the partitions open while their reset is low, so
the gated flops are reset on the same edge. A synchronizer holds its domain in
reset until the second edge after the release, so the RTL resets a whole domain
on any low pulse that its clock follows with three edges. The minimum times
above leave margin over that, and you should keep to them.

A core reset stops a memory test in progress and clears BIST_DONE, BIST_FAIL
and the unit fail bits. The ring keeps its words, CONTROL included, so no test
starts again before the next apply. A ring reset alone returns the ring words
to their reset values and leaves the core's configuration as it is. The block
needs no ring write after reset, because the reset values (capacity 16, k of 2,
every expert active) are a working configuration.

Control ring
------------

The ring runs on ``ring_clk`` and holds eight 16-bit words. To change the
configuration, follow this sequence.

1. With ``ring_shift`` high, shift eight words in on ``ring_din``, word 0
   first. The value shifted into word 7 (STATUS) is ignored.
2. Give one edge with ``ring_shift`` low and ``ring_apply`` high. Words 0 to 6
   cross to the core through a request and acknowledge, and the core takes them
   on its third or fourth ``core_clk`` edge after the ring edge. The new
   configuration applies from the next batch whose first beat is accepted.
3. Before the next apply, read STATUS until APPLY_BUSY (bit 9) is 0. An apply
   made while it is 1 is lost or replaces the one that waits. Release 1.2
   added the bit; on releases 1.0 and 1.1, which read it as 0, leave at least
   6 ``ring_clk`` cycles between applies instead.

Every edge with ``ring_shift`` low loads STATUS into word 7. To read it, give
one such edge and then shift eight words out while you shift the configuration
back in. ``ring_dout`` shows word k after k shift edges, so STATUS is last.
STATUS bits 0 to 8 pass two synchronizer stages and lag the core by about four
ring cycles. Bits 15 to 12 give the block's metal revision (1 in release 1.2,
0 before), so that software can tell the revisions apart. Read it after at
least one edge without ``ring_shift`` following a ring reset, because word 7
resets to 0.

Memory test
~~~~~~~~~~~

The memory test runs a March C- test on all 42 SRAMs. You start it and read
its result through the ring.

1. Shift in the configuration with BIST_START set in CONTROL and apply it.
   BIST_BUSY is set.
2. The core stops taking batches at the next batch boundary. A batch whose
   first beat is accepted on the first or second ``core_clk`` edge after the
   edge that takes the words (see "Control ring") is still taken, and a first
   beat from the third edge on waits until the test is done. A batch that is
   partly received is completed, because
   ``ing_ready`` stays high up to its last beat.
3. The core finishes every accepted batch through pass 2, the gather dump and
   both output streams. The test starts only when both score-bank buffers are
   free and both streams have sent every batch, so keep ``cw_tready`` and
   ``gl_tready`` high until then.
4. The top and the four partitions then test their SRAMs side by side for
   2,560 core cycles (about 1.9 us).
5. The fail bits are set first and BIST_DONE two core cycles later, with
   BIST_BUSY cleared, so a STATUS read never shows BIST_DONE with stale fail
   bits. ``ing_ready`` rises one cycle after BIST_DONE.
6. Read STATUS until BIST_DONE is set, then BIST_FAIL, bits [7:4] for
   partitions 0 to 3 and bit [8] for the top.

Every apply with BIST_START set starts another test, so clear CONTROL in the
words of your next apply. An apply with BIST_START set while BIST_BUSY is set
only changes the configuration. The test leaves the SRAMs' contents undefined, which
is harmless because every buffer is free at its end.

Test controller
---------------

The block has 40 scan chains. Chains 8n to 8n+7 lie in partition n and shift
on phase n of the test clock, and chains 32 to 39 lie in the top and shift on
phase 0. Every scan cell inverts, because ASAP7's scan flop has only an
inverted output, so a bit leaves a chain of odd length inverted. The chain
listing of each netlist gives every chain's cells from ``scan_in`` to
``scan_out``.

=====================================  =========  =====  ======  ========
Block chains                           Level      Phase  Cells   Inverted
=====================================  =========  =====  ======  ========
8n to 8n+6                             partition  n      1,606   no
8n+7                                   partition  n      1,607   yes
32 and 36                              top        0      1,091   yes
33 to 35, 37 to 39                     top        0      1,092   no
=====================================  =========  =====  ======  ========

The root clock muxes are plain AND-OR gates, so the clocks must be low while
their select changes. Follow this sequence for a test.

1. With ``core_clk``, ``ring_clk`` and ``test_clk`` low, raise ``test_mode``.
   Then, with ``core_clk`` and ``test_clk`` low, raise ``scan_en``.
2. Run ``test_clk`` with ``test_rst_n`` low for at least 4 pulses, and release
   ``test_rst_n`` while ``test_clk`` is low. The divider's synchronizer decides
   which pulse comes first, so a release close to a rising edge can move every
   phase by one pulse.
3. Count the first rising edge after the release as pulse 1. Pulses 1 and 2
   reach no chain, and phase n passes pulses 4j+n+3 (j = 0, 1, ...), so pulse 3
   is the first of phase 0.
4. Give 4L+2 pulses to shift L bits into every chain, with L the longest chain
   (1,607 cells, so 6,430 pulses or 16.1 us). Pad each shorter chain's pattern
   at its start.
5. For capture, stop ``test_clk`` low, lower ``scan_en`` with ``core_clk`` low,
   pulse ``core_clk`` and hold it low again, then raise ``scan_en``.
6. Give 4L pulses for each later unload and load. The divider holds its count
   while ``test_clk`` is stopped, so each phase again receives L pulses.
7. To leave test mode, lower ``scan_en`` with the clocks low, then
   ``test_mode`` with every clock low, and reset the core and the ring (see
   "Resets") before functional traffic, because scan leaves every flop in an
   arbitrary state.

A chain's ``scan_in`` is sampled, and its ``scan_out`` changes, on the rising
edge of its phase. The scan ports' budget is 4 ns of the 10 ns phase period
outside the block, counted from the phase's mean arrival at the chain's flops.
The functional inputs can take any value while the chains shift, because every
flop takes its scan input. The functional outputs change only on phase 0
pulses. The block's constraints do not time ``scan_en``, so allow its buffer
tree to settle before the next clock pulse.

Supply
------

The block takes its supply from bumps over its own area. They sit on a 50 um
grid centred on the die, with the columns moved onto the nearest pair of M9
straps, VDD and VSS alternating in both directions and VDD at the south-west
corner, so each rail's bumps are about 70 um apart. Each bump has a 16 um
footprint and feeds the M9 straps of its own net that cross it. In top-r06
there are 42 VDD and 42 VSS bumps in 14 columns and 6 rows, fed at 774 points
a net. The feed points for your own analysis are the ``[power]`` sources of the
top's sign-off configuration, which ``make top-ir`` writes from the layout.

=====  ============================================================================
Layer  Use
=====  ============================================================================
M1-M7  signals (the partitions' on M1 to M6), rails and straps of the supply grid
M8     supply only, a 2 um strap of each net every 10 um
M9     supply only, a 1.6 um strap of each net every 5.2 um, under the bumps
=====  ============================================================================

The static drop is counted from the bumps at the typical corner (0.7 V). The
specification allows 3% at 1.25 times the workload's power, which is 2.4% at
that power, split between the levels because their drops add. The drop and
power figures below are estimates (see "What is an estimate").

.. list-table::
   :header-rows: 1
   :widths: 38 10 40 12

   * - Level
     - Limit
     - Measured on the functional workload
     - Run
   * - top, from the bumps to the partition pins and its own cells
     - 2.0%
     - 1.92% VDD (13.4 mV), 1.86% VSS (13.0 mV)
     - top-r06
   * - partition, from its M6 pins
     - 0.4%
     - 0.22% VDD (1.53 mV), 0.22% VSS (1.54 mV)
     - part-r05

The two add to at most 2.13%, and 2.67% at 1.25 times the power (runs
drop-r02 and drop-r03). On the shift workload, where every SRAM is accessed,
the top's drop is 1.11% VDD and 1.08% VSS, the partition's 0.053%, and the
sum 1.16%, 1.45% at 1.25 times the power (eco-r03, drop-r03). The drop in the
package, the bumps and anything above them is the chip's and comes on top.
The block draws 269.7 mW on the functional workload and 153.7 mW on the shift
workload at the typical corner (eco-r03, with each partition at its own run's
54.56 and 31.66 mW, and each SRAM at least at the specification's active
figure on both workloads).

What is an estimate
-------------------

The kit's SRAMs have a typical Liberty view only, which every corner uses. The
following figures rest on it and are therefore estimates:

* the timing of every path that starts or ends at an SRAM, at either level,
  whose SRAM arcs the constraints derate by 10% each way (the top's also grow
  the SRAMs' setup and hold checks by 10%)
* the power of the 42 SRAMs, and the block's power figures above
* the static drop, which is computed with that power

SRAM read data reaches the streams through registers, and no port path of
either level starts or ends at an SRAM, so no port budget rests on these
views.

What is open
------------

* Release 1.1 is signed off (release-r02, layouts of part-r05 and top-r06).
  Release 1.2, which adds APPLY_BUSY and REVISION to STATUS by a metal-only
  fix of the top, is not yet signed off.
  The hold margin on ``act_in`` at FF is thin (+4.1 ps, see "Port budgets"),
  and so is the top's setup margin at SS (+2.5 ps).
* The hand-off holds no abstract or timing model of the whole block.

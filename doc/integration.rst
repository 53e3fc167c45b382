Integration notes
=================

The chip places eight ``ecr_router`` blocks, one for each expert cluster. Each
block is a top level with four instances of the hardened partition
``ecr_partition``, and it is handed over as one layout. You will find the
ports, formats and registers in *Interface of the expert-choice router*.

Hand-off views
--------------

None of the views exists yet. The project's Makefile will build them from a
clean checkout, and this table will then give their state.

=========================================================  =========  ===================
View                                                       Level      State
=========================================================  =========  ===================
abstract (LEF) with pins, blockages and supply pins        partition  not yet available
timing model (Liberty) at the slow and fast corners        partition  not yet available
GDS with the four partitions merged                        block      not yet available
netlists with the scan chains stitched, and chain listing  both       not yet available
parasitics (SPEF) of the final layout                      both       not yet available
constraints for ``func``, ``shift`` and ``capture``        both       not yet available
pin order                                                  block      not yet available
=========================================================  =========  ===================

Placement in the chip
---------------------

The die is planned at about 670 by 300 um. This is an estimate from the
floorplan and will change with the first routed layout. ``act_in`` enters on
the west edge and ``act_out`` leaves on the east edge. Every other pin is on the
south edge. The 128-bit ingress slice of partition n (``ing_data[128n+127:128n]``)
and the scan ports of its chains lie under that partition, and the egress pins
lie in the middle of the south edge. The pin order view gives the exact
positions.

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh, so
no chip wiring can cross it.

Clocks and modes
----------------

=============  ==========  ====================================================
Port           Frequency   When it runs
=============  ==========  ====================================================
``core_clk``   1.35 GHz    in ``func``, and pulsed by the test controller in
                           ``capture``
``ring_clk``   200 MHz     in ``func``, with any phase relation to ``core_clk``
``test_clk``   400 MHz     in ``shift`` only, and held low otherwise
=============  ==========  ====================================================

The mode is set by ``test_mode`` and ``scan_en`` as the interface section "Test"
gives. The root clock muxes are plain AND-OR gates, so the test controller must
hold ``core_clk`` and ``test_clk`` low while ``scan_en`` changes. ``test_mode``
also switches the ring domain from ``ring_clk`` to the core clock tree, so
change it only while ``core_clk``, ``ring_clk`` and ``test_clk`` are low. After
a test, assert ``core_rst_n`` and ``ring_rst_n`` before functional traffic,
because scan leaves every flop in an arbitrary state.

Resets
------

Each reset asserts asynchronously, and the clock of its domain must run while it
is low. These minimum lengths are the interface's.

================  ======================  ============================
Reset             Minimum low time        Clock that must run
================  ======================  ============================
``core_rst_n``    8 ``core_clk`` cycles   ``core_clk``
``ring_rst_n``    4 ``ring_clk`` cycles   ``ring_clk``
``test_rst_n``    4 ``test_clk`` cycles   ``test_clk``, so in ``shift``
================  ======================  ============================

The block needs no ring write after a core reset, because the reset values of
the ring words (capacity 16, k of 2, every expert active) are a working
configuration.

Scan
----

The block has 40 chains. They invert, and the chain listing of each netlist
gives every chain's length and whether a bit leaves it inverted.

=========  ========================  ===========  ============  ====================================
Chains     Ports                     Level        Shift phase   First ``test_clk`` pulse after reset
=========  ========================  ===========  ============  ====================================
0 to 7     ``scan_*[7:0]``           partition 0  0             3
8 to 15    ``scan_*[15:8]``          partition 1  1             4
16 to 23   ``scan_*[23:16]``         partition 2  2             5
24 to 31   ``scan_*[31:24]``         partition 3  3             6
32 to 39   ``scan_*[39:32]``         top          0             3
=========  ========================  ===========  ============  ====================================

Each phase takes one test clock pulse in four, and a chain's ``scan_in`` is
sampled and its ``scan_out`` changes on the rising edge of its phase. Its port
budget is the share of the 10 ns phase period that the specification gives for
the scan ports. Each partition chain is expected to hold about 1,400 cells
(estimate from the planned flop count), which is about 14 us a load.

Follow this sequence for a test.

1. With all clocks low, set ``test_mode`` high, then ``scan_en`` high.
2. Run ``test_clk`` and hold ``test_rst_n`` low for at least 4 cycles, then
   release it. No phase passes a pulse while the divider is in reset.
3. Give 4L+2 test clock pulses to shift L cells into every chain. The first two
   pulses after the release reach no chain.
4. With the clocks low, lower ``scan_en``, pulse ``core_clk`` for capture, and
   raise ``scan_en`` again with the clocks low.
5. Give 4L pulses for each later load and unload. The divider holds its count
   while ``test_clk`` is stopped, so each phase again receives L pulses.

Activation bus
--------------

``act_out`` is ``act_in`` delayed by exactly 6 ``core_clk`` cycles, one stage at
each block edge and one in each partition, against the 7 that the bus owner
allows. The stages are not reset, so ``act_out`` is unknown for the first 6
cycles after power-up.

Control ring
------------

To change the configuration, follow this sequence on ``ring_clk``.

1. With ``ring_shift`` high, shift in eight words on ``ring_din``, word 0
   first. The value shifted into word 7 (STATUS) is ignored.
2. Lower ``ring_shift`` and raise ``ring_apply`` for one edge. Words 0 to 6
   reach the core in about 30 core cycles, and the new configuration applies
   from the next batch that starts.
3. Leave at least 4 ring cycles before the next apply.

To read STATUS, give one edge with ``ring_shift`` low, which loads it into
word 7, then shift eight words out while you shift the configuration back in.
The words leave word 0 first, so STATUS comes last. STATUS lags the core by
about four ring cycles.

To run the memory test, write CONTROL with BIST_START set and apply it. The
block stops taking batches at the next batch boundary and finishes the batches
it has accepted, so keep ``cw_tready`` and ``gl_tready`` high until both
streams have drained. Read STATUS until BIST_DONE is set, then read BIST_FAIL
and the failing units. Shift CONTROL back to 0 before your next apply, to avoid
starting the test again with a later configuration change.

Power
-----

The block expects supply bumps at a 50 um pitch over its whole area,
alternating VDD and VSS, and its M9 straps lie under them. The bump positions
come with the block's views. The block's static drop budget is counted from the
bumps, so the drop in the package and bumps comes on top. The block's power on
the two workloads (back-to-back batches and shift) is measured at sign-off and
is not yet available.

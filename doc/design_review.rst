Design review
=============

Before design work started, the design was checked against the requirements
by working concrete cases through it. The cases covered area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power arrangements, and the design's own hazards. Each row below is a fault
that was shown with its failing case, followed by the fix now in the
specification and the test or run that covers it. R1 to R14 came from the first
pass. S1 to S3 came from a second pass over the shift clock divider and the
memory test, after the first fixes were in.

Bench runs are named by their plusargs (``test=stall`` and so on), and sign-off
checks and groups as the sign-off command reports them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A free-running divider leaves two phases high while the test clock is
       stopped. When ``scan_en`` rises after capture, the root muxes of those
       two partitions switch from a low ``core_clk`` to a high phase, and the
       flops there take an extra edge, so their chains unload misaligned.
     - serious
     - Each phase is a gated pulse of ``test_clk`` (two-bit counter with
       one-hot enables into four clock gates), low whenever ``test_clk`` is low.
     - Shift simulation of all 40 chains on the placed netlists
       (``make scan-shift``) and on the final netlists
       (``make scan-shift-final``), with every change between capture and
       shift. Assertions in ``ecr_shift_divider``. ``test=shift`` checks
       that each output moves only on its own phase.
   * - R2
     - The second stage of the test reset synchronizer would be a scan flop on
       a top chain. A 0 shifted into it resets the divider mid-shift, so phases
       miss edges and the chains shift different bit counts.
     - serious
     - The test-clock domain (counter, its clock gates and both synchronizer
       stages) is kept off the chains.
     - ``make check-floorplan`` (chain membership). Shift simulation
       (``make scan-shift``).
   * - R3
     - After an egress stall releases both output buffers back to back, pass 2
       of batch n+1 starts while the gather dump of batch n is running, and
       batch n's lists take tokens of batch n+1.
     - serious
     - Pass 2 starts only when the previous batch's gather dump is complete.
     - ``test=stall``
   * - R4
     - Empty top-k entries cleared to (0, 0) cannot be displaced by a zero
       score under the strictly-greater rule. With all-zero scores and capacity
       16, pass 2 selects only token 0 and tokens 1 to 15 are flagged residual.
     - serious
     - Each entry has a valid bit, any score displaces an empty entry, and the
       entries are cleared at the start of pass 1.
     - ``test=special``
   * - R5
     - A registered ready loop from the partitions through the top to
       ``ing_ready`` lets two or three beats of the next batch in after the last
       free buffer is taken, at every second batch boundary of back-to-back
       traffic.
     - serious
     - Ingress is credit-based. ``sc_*`` has no ready, and the partitions pulse
       ``st_buf_free``. The gather dump is granted to one partition at a time.
     - ``test=workload``, ``test=stall``, ``test=backpressure`` (beat counts at
       each paused batch boundary)
   * - R6
     - Scan and test ports registered like data ports. A registered
       ``scan_en`` on a stopped clock does not see its change, a registered
       ``scan_in`` becomes a scan flop and cuts the chain, and registers in the
       top would route chains 8 to 31 through phase 0.
     - serious
     - Clock, reset, test and scan ports pass between block and partition pins
       through buffers only.
     - ``make check-floorplan`` (no chain crosses phases). Shift simulation
       (``make scan-shift``).
   * - R7
     - The top's first IR share of 1.8% fails with one source point per bump.
       Each rail's bumps are 70 to 100 um apart, which gives each bump about
       twice the area of an ASAP7 grid that drops 2.7% at 1.6 W/mm2 with one
       source point a bump, and the block plans 1 to 1.4 W/mm2.
     - serious
     - The split is 0.4% in the partition and 2.0% at the top (2.4% together,
       3% at 1.25 times the power). M8 and M9 are wide under the bumps, each
       bump has several source points, and the drop is estimated at placement
       before the grid is kept.
     - Sign-off ``ir`` at both levels on the functional workload, and on the
       shift workload as the variant ``-shift`` (``make signoff``), passed in
       runs part-r04 and top-r05. Placement estimates in runs top-p14 and
       part-p09.
   * - R8
     - The top's 10 SRAMs have 992 inputs that need about 50 ps of hold. At
       five buffers a pin that is 362 um2, over 7% of the top's own cell area
       before ports and scan hops.
     - serious
     - Each top SRAM clock is tapped about 50 ps ahead of its launching
       registers, and HB delay cells are allowed. The 7% applies to the whole
       block's cell area and is reported for each level and by cause. The
       block's hold cells take 2.81% of its cell area.
     - Hold cells by cause in ``make partition-route-report`` and
       ``make top-route-report``, judged for the whole block by
       ``make routed-check`` (runs part-r04 and top-r05). Sign-off ``slack``
       (hold at FF).
   * - R9
     - With synchronous-reset flops, a registered ``ing_ready`` (or
       ``cw_tvalid``, ``gl_tvalid``) is still 1 at the edge where the logic
       behind it resets, so a transfer completes on that edge and is lost.
     - moderate
     - The handshake outputs are also gated by the asynchronously asserted
       synchronizer output.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_all``. Sign-off
       ``crossings``.
   * - R10
     - In capture the ring domain ran on the free-running ``ring_clk`` while
       the tester pulses only the core clock, so ring flops captured zero or one
       times at random. In shift, phase 0 spanned a short ring tree and a long
       core tree, about 250 ps apart against 120 ps of allowed skew.
     - moderate
     - With ``test_mode`` high, the ring domain is clocked from a point of the
       top's core tree with matching latency. Phase 0 is measured over the top's
       core and ring flops and partition 0.
     - ``make flat-timing``: skew of each phase and spacing of adjacent phases
       at the flops, at SS and FF. Sign-off ``slack`` in capture mode.
   * - R11
     - The outline at 62% counted only the synthesized cells. Scan flops add
       about 800 um2 and SRAM hold buffers about 400 um2, so the first placement
       reads about 64% before the clock tree and repair.
     - moderate
     - The outline is 152.82 by 228.96 um (34,990 um2), sized from the routed
       partition with scan, hold cells and repair in place. 62% is judged
       after routing, and run part-r04 reaches 61.1%.
     - ``make check-floorplan`` (utilization at placement) and
       ``make routed-check`` (after routing)
   * - R12
     - ``fakeram7_64x256`` ships an empty model, so the gather stream is unknown
       in netlist simulation. The other kit models drive unknown read data on
       each edge with the chip enable low, so a beat held at the SRAM output
       turns unknown under backpressure.
     - moderate
     - The project supplies a model for that SRAM. Read data is captured
       only in the cycle after the read, and stream beats are held in egress
       registers of two entries.
     - ``test=backpressure``, ``test=random,seed=1`` and ``test=random,seed=2``
       on the netlists (sign-off ``gatesim``)
   * - R13
     - 16/``TOPK_UNITS`` passes is fractional from 9 to 15 units. Capacity 0
       reads entry -1 (15 in four bits) and selects 16 tokens.
     - minor
     - ceil(16/``TOPK_UNITS``) passes. Capacity 0 selects nothing and above 16
       counts as 16. k is taken within 1 to 4.
     - ``test=random,seed=1``, ``test=random,seed=2`` (capacity 0, 1 and 16,
       k of 1 and 4), ``test=special``
   * - R14
     - The specification's cell limits are twice the planned sizes (136,000 and
       60,000), and the size check allows 1.5 times that, beyond the roughly
       110,000 cells a level that sign-off can take on this machine.
     - minor
     - No change. The count is an estimate that synthesis settings alone move
       by half. The count is reported against the planned 68,000 and 30,000 at
       each synthesis, and sign-off's capacity is watched by it.
     - Sign-off ``size``. Cell count in the runs table at every synthesis
       (runs part-s02, top-s01 and the CI rehearsals).
   * - S1
     - The rule that every clock gate takes ``scan_en`` on its test enable,
       applied to the divider's four phase gates, holds all four open through
       shift. All partitions then shift on each test clock pulse and the
       phases are no longer staggered.
     - serious
     - The four phase gates have their test enables tied low, and the
       specification exempts them from the rule.
     - Assertions in ``ecr_shift_divider`` (at most one phase enabled).
       ``tests/unit/ecr_shift_divider_tb.sv``. ``test=shift``.
   * - S2
     - The counter is held at phase 0 during the test reset, so phase 0's gate
       is open while ``test_rst_n`` is low and as it is released. Partition 0
       and the top's chains take extra pulses that the other phases do not.
     - serious
     - All four gates stay closed until the counter's synchronized reset is
       released. Phase n then passes test clock pulses 4j+n+3 after
       ``test_rst_n`` rises, so the first pulse of each phase is defined.
     - Assertions in ``ecr_shift_divider`` (one phase in four once released).
       ``tests/unit/ecr_shift_divider_tb.sv``.
   * - S3
     - A memory test started through the ring during traffic had no defined
       outcome. The march test could overwrite a bank or output buffer that
       holds an accepted batch.
     - moderate
     - New batches stop at the next batch boundary. The accepted batches finish
       and drain through both streams, and then every SRAM is tested.
       ``ing_ready`` stays low until BIST_DONE. The registered ``ing_ready``
       can still take a first beat on the edge on which batches stop, so the
       test starts only while ``ing_ready`` is low. Releases 1.0 and 1.1 lack
       that condition and overwrite a batch whose first beat comes on that
       edge.
     - ``test=ring_bist``, ``test=bist_boundary`` (release 1.2)

State of the covering items
---------------------------

The table below gives the state of each covering item in this revision.

=======================================================  ===========================================
Item                                                     State
=======================================================  ===========================================
assertions in ``ecr_shift_divider``                      exist
``tests/unit/ecr_shift_divider_tb.sv``                   exists, run by ``make unit``
sign-off checks (``slack``, ``ir``, ``crossings``,       run in full at both levels and passed (runs
``gatesim``, ``size``)                                   part-r04 and top-r05), function and early
                                                         checks in CI
bench runs (``test=workload`` to ``test=shift``)         exist, run in CI
``make check-floorplan``                                 exists, run in CI at both levels
shift simulation of all 40 chains                        on the placed netlists in CI, on the final
                                                         netlists in ``make signoff``
shift-phase spacing and skew script                      ``make flat-timing``, in ``make signoff``
hold-buffer report by cause                              ``make routed-check``, in CI and
                                                         ``make signoff``
IR for both workloads                                    sign-off ``ir``, functional and shift
                                                         workloads, in ``make signoff``
cell count in the runs table                             exists
=======================================================  ===========================================

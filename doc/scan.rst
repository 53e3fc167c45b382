Scan chains and shift simulation
================================

The block has 40 scan chains. Each partition contains eight, which leave the
block as chains 8n to 8n+7 and shift on phase n, and the top has eight of its
own, chains 32 to 39 on phase 0. The chains of a partition reach the block's
``scan_in`` and ``scan_out`` pins through buffers only, so the listing of the
partition describes all four partitions.

How the chains are built
------------------------

The chains are made by the layout flow of each level. After the floorplan,
every ``DFFHQNx`` flop is replaced by the ``SDFHx`` scan flop of the same size
and threshold, with its scan enable on ``scan_en``. The shift divider of the top
and the flops of the reset synchronizers stay plain and off the chains, because
the divider must run in shift and the synchronizers' flops have an asynchronous
reset with no scan twin.

After the first global placement, the scan flops of the level are cut into
eight vertical strips of equal count, west to east. Chain i runs north through
the west half of strip i and back south through its east half, so both of its
ends lie near the south edge, where the scan ports are. A buffer starts each
chain at its ``scan_in`` pin and another ends it next to its last cell. The
stitch then writes the chain listing next to the placed design. Each chain has a
header line with its port index, length and number of inverting cells, followed
by its cells from ``scan_in`` to ``scan_out``.

``SDFHx`` has only the inverted output ``QN``, so every cell inverts. A chain of
odd length shows its bits inverted at ``scan_out``.

==================  =========  =====  ===================  ========
Block chains        Level      Phase  Cells                Inverted
==================  =========  =====  ===================  ========
8n to 8n+6          partition  n      1,606                no
8n+7                partition  n      1,607                yes
32 and 36           top        0      1,091                yes
33 to 35, 37 to 39  top        0      1,092                no
==================  =========  =====  ===================  ========

What the shift simulation checks
--------------------------------

Two testbenches in ``tests/scan/`` shift through the chains of netlists written
from the layout databases. They use the kit's cell models with the threshold
suffixes mapped onto the RVT models, and the SRAM models of ``tb/sram/``, with
no timing.

* ``ecr_partition_shift_tb`` drives the ports of ``ecr_partition`` directly.
  ``shift_clk`` runs at 100 MHz with ``core_clk`` low.
* ``ecr_router_shift_tb`` runs the whole block, with each of the four partitions
  as the placed partition netlist. ``test_clk`` runs at 400 MHz. ``test_rst_n``
  is held low for eight test clock pulses and then released, and from then on
  every chain is driven and sampled on the pulses of its own phase as the
  interface specification gives them (section "Test").

Both benches run the same sequence. A toggle pattern and a walking one, each
64 bits longer than the longest chain, are followed by a random load. Two
rounds of capture and unload come next: ``scan_en`` falls with the clocks low,
one ``core_clk`` pulse captures, ``scan_en`` rises, and the unload shifts in the
next random pattern. In ``ecr_router_shift_tb`` every functional input takes a
random value on each falling test clock edge while the chains shift, which no
chain may see.

``make scan-shift-final`` runs the same benches on the final netlists of the
routed databases, as *Memory test on the final netlists* describes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule
   * - Length and inversion
     - Every bit leaves ``scan_out`` exactly as many shifts after it entered as
       the listing gives, inverted when the listing's count of inverting cells
       is odd. The bench also measures length and polarity from the first three
       patterns, within 32 cells of the listed length, and they must match the
       listing.
   * - No crossing
     - The walking one sits at a different offset in each chain, and the random
       patterns differ between chains, so a bit that moves to another chain is
       caught.
   * - Capture and shift changes
     - The rising edges at the output of every root clock mux
       (``u_clock_mux.u_mux`` in each partition, ``u_core_clock_mux.u_mux`` and
       ``u_ring_clock_mux.u_mux`` in the top) are counted. There must be none
       while ``scan_en`` changes, exactly one for each capture pulse and one for
       each shift pulse of the root's phase.
   * - Unload after capture
     - The pattern shifted in after a capture appears at ``scan_out`` after
       exactly the listed length.
   * - Phase staggering (block only)
     - Every edge at partition n's root falls on a test clock pulse of phase n,
       and every edge at the top's roots on phase 0. No root passes an edge
       while ``test_rst_n`` is low. The ``scan_out`` of every chain on another
       phase holds through each pulse.
   * - Listing
     - Each chain lists as many cells as its header gives.

The simulation copies of the cell models give every flop output a delay of
50 ps. The benches run without timing, so clock buffers and clock gates take no
time, and a flop behind more of them than its neighbour would otherwise take the
neighbour's new value in the same edge and make the chain look short. The delay is
there for the routed netlists, whose clock trees have many levels. Both placed
netlists also pass with the models unchanged.

How to run it
-------------

``tests/scan/run.sh`` needs the simulator command in ``SIM_RUN`` and the
layout tool's batch command in ``PNR_RUN``. Both are defined in the tools
include (see `tools/README.rst <../tools/README.rst>`_). The script writes the
netlists into ``build/shiftsim/`` with the layout tool, leaving out taps, fill
and decaps, and skips a netlist that is newer than its database. It ends with
a line ``N passed, M failed`` and exits non-zero on any failure, a crash or a
missing input.

=======================  ==================================================================
Variable                 Default
=======================  ==================================================================
``PARTITION_DATABASE``   ``build/ecr_partition/orfs/results/asap7/ecr_partition/base/3_place.odb``
``TOP_DATABASE``         ``build/ecr_router/orfs/results/asap7/ecr_router/base/3_place.odb``
``PARTITION_LISTING``    ``build/ecr_partition/scan_chains.txt``
``TOP_LISTING``          ``build/ecr_router/scan_chains.txt``
``PARTITION_NETLIST``    written from ``PARTITION_DATABASE``
``TOP_NETLIST``          written from ``TOP_DATABASE``
=======================  ==================================================================

The listings must belong to the same layouts as the databases.

``tests/scan/run.sh bad`` shows that the benches fail. Each faulty input must
fail on the chains it spoils and on no other.

==========  ========================================================  ==========================
Case        Input                                                     Must fail on
==========  ========================================================  ==========================
listing     chain 3 listed one cell short                             chain 3
cut         cell 101 of chain 5 fed from the input of cell 100        chain 5
cross       scan inputs of cell 800 of chains 1 and 2 swapped, which  chains 1 and 2
            keeps both lengths
select      the partition's clock mux selected by ``test_mode``       the capture edge count
            alone
phase       ``shift_clk`` of ``u_part1`` and ``u_part2`` swapped in   the phase check, chains 8
            the block                                                 to 23
==========  ========================================================  ==========================

Results
-------

Both benches pass on the placed netlists and on the final netlists of runs
part-r04 and top-r05, and all five faulty inputs fail as they must. On the
final netlists of part-r05 and top-r06 (release 1.1, with spare cells),
``make scan-shift-final`` in the clone of run release-r02 gave the same
counts, 151,250 bits and 0 failures, and the five faulty inputs failed. So
did ``make eco-scan-shift-final`` on release 1.2's patched top (runs eco-r02 and
eco-r03). Every
chain's measured length and polarity equal its listing. The figures below are
those of the placed netlists, and the final netlists give the same counts with
0 errors.

===========  ======  ===================  ============  ======  ========
Bench        Chains  Test clock pulses    Bits checked  Errors  Run time
===========  ======  ===================  ============  ======  ========
partition    8       8,293 (shift_clk)    27,781        0       4 s
block        40      33,166               151,250       0       16-20 s
===========  ======  ===================  ============  ======  ========

In the block run each of the six roots passed 8,293 edges, that is 8,291 shift
pulses of its phase and the two capture pulses.

What it does not cover
----------------------

* Timing. Setup and hold of the shift paths, the skew between phases and the
  delay of the ``scan_en`` tree are left to static timing.
* Captured values. The benches check that each capture gets exactly one edge and
  that the unload has the right length, but they do not predict what the flops
  capture.
* The order of cells inside a chain. A shift cannot tell two cells of one chain
  apart, so only each chain's ends, length and polarity are checked.
* The test reset in mid-shift. ``test_rst_n`` is released once, and the test
  clock count simply pauses during capture.
* Functional mode, ``ring_clk`` and the memory test.

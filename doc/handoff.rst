Hand-off views
==============

The block leaves the project as the routed layout of the top, with the four
partitions merged into its GDS, and the views that you need to place, time and
test it in the chip. ``make handoff`` collects these views from the routed
databases of both levels into ``build/handoff/``, checks each of them, and
writes ``build/handoff/MANIFEST.txt`` with the size, md5 sum and origin of every
file.

Building the hand-off
---------------------

Route both levels, then build the hand-off::

    make partition-final top-final
    make handoff

``make top-final`` also writes the partition's timing models at SS, TT and FF,
which the top's layout, its sign-off and the hand-off read.

The target never rebuilds an input. It first checks that every input exists
and is current, and stops with the command to run if one is not.

* The partition's views must be up to date by their own make rule. The target
  asks make in question mode (``make -q partition-routed-views``), which runs
  nothing.
* The routed top must be newer than the partition's LEF and its SS and FF
  models, and the top's GDS newer than the partition's GDS.
* The top must have been laid out with the partition of this build.
* No input may change while the target runs.

The views are gathered in ``build/handoff.partial/``, which is renamed to
``build/handoff/`` only when every step has passed. A failed run therefore
leaves no ``build/handoff/`` behind. The run uses one extraction session of
4 threads for each level.

What you get
------------

Paths are relative to ``build/handoff/``. The partition's files describe every
one of its four instances.

==================================  ============================================  ===========================================
View                                File                                          Made from
==================================  ============================================  ===========================================
abstract with pins, obstructions    ``ecr_partition/ecr_partition.lef``           the partition's routed views
and supply pins
timing models at SS, TT and FF      ``ecr_partition/ecr_partition_SS.lib``,       the partition's routed views
                                    ``_TT.lib``, ``_FF.lib``
layout with the four partitions     ``ecr_router/ecr_router.gds``                 the top's final GDS
merged, and fill
final netlists, chains stitched     ``ecr_partition/ecr_partition.v``,            each level's final netlist
                                    ``ecr_router/ecr_router.v``
chain table                         ``LEVEL/scan_chains.csv``                     the chain listing and the final netlist
full chain order                    ``LEVEL/scan_order.txt``                      the chain listing and the final netlist
parasitics at SS, TT and FF         ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``,        an extraction of each routed database
                                    ``_FF.spef``
constraints                         ``LEVEL/constraints/func.sdc``,               ``constraints/LEVEL/``
                                    ``shift.sdc``, ``capture.sdc``
pin order                           ``LEVEL/LEVEL_pins.csv``                      each level's routed DEF
manifest                            ``MANIFEST.txt``                              all of the above
==================================  ============================================  ===========================================

``LEVEL`` stands for ``ecr_partition`` or ``ecr_router``. The logs of the
extraction sessions are kept in ``logs/`` and are not part of the hand-off.

Abstract and timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~

The LEF and the three Liberty files are byte for byte the files that the top's
sign-off reads. The target resolves the ``ecr_partition`` entry of
``signoff/ecr_router.toml`` with the variables of its ``[vars]`` table and
compares the md5 sums. It also checks that the LEF has the routed die's size,
that every pin has the same shapes as in the routed DEF, that ``VDD`` and
``VSS`` are present and that the obstructions are. Each model must have every
signal pin of the LEF.

The models are written from ``constraints/ecr_partition/views.sdc``, which
defines ``core_clk`` and ``shift_clk`` and leaves ``test_mode`` and ``scan_en``
free. Each model therefore holds the arcs of both clocks and serves all three
modes in which the top is signed off (``func``, ``shift`` and ``capture``). The
target fails a model that has no timing group on either clock.

Layout
~~~~~~

The top's final GDS already holds the partition's layout, merged in by the
top's final stage. The target checks that ``ecr_router`` is the only top cell,
that ``ecr_partition`` is present with shapes of its own and is placed exactly
four times, and that every placed cell has a layout. The kit's SRAMs are the
exception, because the kit has no layout for them: the ``fakeram`` cells are
placed without a structure, and the chip's GDS merge must supply them or leave
them as abstracts. The kit's flow adds no metal fill, so the rows are filled
with filler and decap cells, whose counts the check prints.

Netlists and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~

The netlists are the final netlists of the routed databases, with the chains
that the layout flow stitched after placement. The chain table has one row for
each chain of the level.

================  ==================================================================
Column            Meaning
================  ==================================================================
``block_chain``   the chain's number at the block's ports
``level``         ``u_part0`` to ``u_part3``, ``top``, or ``partition`` in the
                  partition's own table
``phase``         the shift phase on which the chain shifts
``clock``         the clock of that phase in the constraints
``length``        scan cells on the chain
``inverted``      ``yes`` where a bit leaves ``scan_out`` inverted
``first_cell``    the cell next to ``scan_in``
``last_cell``     the cell next to ``scan_out``
``scan_in``       the chain's input port
``scan_out``      the chain's output port
================  ==================================================================

The partition's table lists its eight chains once. Chain k of ``u_part<n>`` is
block chain 8n+k and shifts on phase n, which reaches the partition's
``shift_clk`` pin as ``shift_clk<n>`` in the top's shift constraints. The top's
table lists all 40 block chains, the partitions' chains under the instance
paths of their cells. ``scan_order.txt`` gives every chain's cells from
``scan_in`` to ``scan_out``.

Every row is checked against the final netlist. Each listed cell must be a scan
cell of the netlist, fed on its scan input by the cell before it through
buffers only, with the first cell fed from the chain's ``scan_in`` port and
``scan_out`` driven from the last. Every scan cell of the netlist must lie on a
chain, and in the top each partition chain must reach its block ports through
buffers. The listing is written at placement and counts the scan cells alone.
Timing repair later put pairs of inverters on a few scan paths (the partition's
chain 4 passes 44 inverters besides its 1,606 cells), so only the parity of the
inversions must agree with the listing.

Parasitics
~~~~~~~~~~

Each level is extracted once from its routed DEF, with the kit's via
resistances and ``rcx_patterns.rules``, in the same way as sign-off extracts
it. The kit has a single extraction rule
set, so the SS, TT and FF files of a level are identical and the corners differ
only in their cell libraries. The top's file covers the top's own nets, with the
partitions as macros. To time the block flat, read the partition's file once
for each instance (``read_spef -path u_part<n>``).

Constraints
~~~~~~~~~~~

The constraints of ``func``, ``shift`` and ``capture`` are copies of the
project's own for each level. Every one of them sources a file of SDC
procedures from the sign-off command's installation for ``at_mean_arrival``,
so you need that file to read them unchanged. The target fails if a sourced
file is missing.

Pin order
~~~~~~~~~

The pin order is read from the ``PINS`` section of each level's routed DEF.

=============  ===============================================================
Column         Meaning
=============  ===============================================================
``pin``        the port name, one row for each bit
``direction``  ``input``, ``output`` or ``inout``
``use``        ``signal``, ``power`` or ``ground``
``edge``       ``N``, ``S``, ``E`` or ``W``, the die edge that the pin touches;
               ``inside`` for a supply pin that touches none
``layer``      the layers of the pin's shapes
``x_um``       centre of the pin's shapes, from the die's lower left corner
``y_um``       as ``x_um``
``shapes``     number of shapes (the supply pins have one for each strap)
=============  ===============================================================

Signal pins come first, counterclockwise from the south-west corner (the south
edge from west to east, then the east edge upwards, the north edge westwards
and the west edge downwards). The supply pins follow. Every signal pin must
touch exactly one edge. At both levels ``act_in`` must lie on the west edge and
``act_out`` on the east edge, and at the block every other pin on the south
edge, as the interface specification gives in "Block ports".

Estimates
---------

The kit's SRAMs (``fakeram_256x128`` in the partition, ``fakeram_256x64``,
``fakeram7_256x32`` and ``fakeram7_64x256`` in the top) have a typical view
only, which every corner reads. The following therefore rest on typical data
and are estimates:

* every SRAM timing arc at SS and FF in either level, and so every path that
  starts or ends at an SRAM. The constraints widen the SRAMs' own arcs by 10%
  each way to cover this.
* the SRAMs' power at every corner, and any power figure of the block that
  includes it.

The three SPEF corners share one wire model, as described above, so the wire
delays at SS and FF are not corner extractions either.

Bad inputs
----------

``make handoff-bad`` feeds each check a spoiled copy of a real input in
``build/handoff_bad/``. Every case must fail with its own message, and the
target fails if one passes or fails for another reason.

================  ==========================================================  ===========================================
Case              Input                                                       Must fail with
================  ==========================================================  ===========================================
``lef``           the partition's LEF with one pin moved                      md5 of the handed-over LEF view
``unknown_cell``  the top's listing with a cell that the netlist lacks        ``u_not_in_the_netlist_reg`` is not in the
                                                                              netlist
``swapped``       the top's listing with two neighbouring cells swapped       takes its scan input from
``polarity``      the top's listing with one inversion more on chain 32       so scan_out has the other polarity
``gds``           the top's GDS with the partition cell renamed               no cell ecr_partition in the GDS
``pin``           the top's DEF with ``act_in[0]`` moved off the west edge    signal pin act_in[0] touches 0 die edges
================  ==========================================================  ===========================================

Results
-------

``make handoff`` passed on the routed layouts of runs part-r04 and top-r05
(release 1.0), in 26 s, and on those of part-r05 and top-r06 (release 1.1) in
the clone of run release-r02, where ``make handoff handoff-bad`` took 1 min
35 s. All views are listed in the manifest. The table gives release 1.1's
figures; where release 1.0's differ, they follow in brackets.

The views of release 1.2 take its patched top (``build/ecr_router/orfs/results/asap7/ecr_router/eco``)
and release 1.1's partition. ``make handoff handoff-bad`` passed on the layouts
of run eco-r03, in the project's build, in 1 min 28 s. The top's SPEF holds
50,639 nets, 14 more than release 1.1's, which are the nets of the patch's
gates, and the GDS 190,625,952 bytes. The partition's views are release
1.1's.

==========================  ===========================  ===========================
Figure                      ``ecr_partition``            ``ecr_router``
==========================  ===========================  ===========================
die (from the routed DEF)   152.82 by 228.96 um          668.196 by 296.73 um
pins                        1,613 (569 S, 521 W, 521 E,  2,069 (1,027 S, 521 W,
                            and ``VDD``, ``VSS`` on M6)  521 E)
chains                      8, 1,606 or 1,607 cells      40, of which 8 in the top
                                                         with 1,091 or 1,092 cells
scan cells in the netlist   12,849, all on chains        8,734, all on chains
nets in the SPEF            66,046 (65,739)              50,625 (51,801)
model timing groups         3,093 on each clock, at
                            every corner
GDS                                                      190,606,862 bytes (190,697,554),
                                                         ``ecr_partition`` placed 4
                                                         times
==========================  ===========================  ===========================

The LEF and the three models matched the files that the top's sign-off names,
and the LEF matched the routed partition's die and all 1,613 pins. The target
stopped at its first check on stale inputs (partition views older than the
routed partition, a partition LEF newer than the routed top) and, on copies of
the inputs, on a missing TT model, on a partition GDS newer than the top's and
on an input touched during the run. ``make handoff-bad`` failed all six cases
as it must.

What is not checked
-------------------

* The content of the timing models and the SPEF files beyond their pins, nets
  and clocks. Their timing is judged by sign-off and by the flat timing run.
* The GDS against the netlists or the design rules, which sign-off checks.
* The phase of each chain. The target takes it from the interface
  specification, and the shift simulation of the final netlists checks it.
* The chain order within the partition's own instances in the top's netlist,
  which holds the partition as a cell. The partition's netlist is checked on
  its own.

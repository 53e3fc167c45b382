Flat timing across the partitions
=================================

The block is signed off level by level, and the top sees each partition only
through its Liberty view. Paths that cross a partition boundary and the clock
arrival at the partitions' own flops are therefore never timed as built at the
top. The flat timing run fills that gap. It links the routed partition
netlist under each of the four instances ``u_part0`` to ``u_part3``, reads the
partition's parasitics once for each instance and the top's for the rest, and
times the whole block with the top's own constraints. It runs one session for
each mode (func, capture, shift) and corner (SS, FF), so six in all.

Each session loads exactly one corner. With several corners loaded, the
latency of a generated clock mixes corners, which would corrupt the shift
phases, so the script stops if it finds more than one.

What it reads
-------------

You select the inputs with make variables. ``@MODE@`` and ``@CORNER@`` in a
path are replaced for each session.

======================  ==========================================================
Variable                Default
======================  ==========================================================
``FLAT_TOP_NETLIST``    ``build/signoff/ecr_router/layout/final.v``
``FLAT_TOP_SPEF``       ``build/signoff/ecr_router/parasitics/@CORNER@.spef``
``FLAT_PART_NETLIST``   ``build/signoff/ecr_partition/layout/final.v``
``FLAT_PART_SPEF``      ``build/signoff/ecr_partition/parasitics/@CORNER@.spef``
``FLAT_LIBS``           the kit's SEQ, INVBUF, AO, OA and SIMPLE libraries for
                        RVT, LVT and SLVT at the corner, then ``fakeram_256x128``,
                        ``fakeram_256x64``, ``fakeram7_256x32`` and
                        ``fakeram7_64x256``
``FLAT_SDC_DIR``        ``constraints/ecr_router``, whose ``MODE.sdc`` is read as
                        it stands
``FLAT_EXTRA_SDC``      none (further files, read after the mode's own)
``FLAT_MODES``          ``func capture shift``
``FLAT_CORNERS``        ``SS FF``
``FLAT_TIMEOUT``        600 (seconds a session)
======================  ==========================================================

With ``FLAT_INPUTS=routed`` the four design inputs default to the routed
databases' netlists and the parasitics that the route report and the
partition's views extract from the routed DEFs, as sign-off does:

======================  ==============================================================================
Variable                Default with ``FLAT_INPUTS=routed``
======================  ==============================================================================
``FLAT_TOP_NETLIST``    ``build/ecr_router/orfs/results/asap7/ecr_router/base/6_final.v``
``FLAT_TOP_SPEF``       ``build/ecr_router/reports/routed/6_final.spef``
``FLAT_PART_NETLIST``   ``build/ecr_partition/orfs/results/asap7/ecr_partition/base/6_final.v``
``FLAT_PART_SPEF``      ``build/ecr_partition/routed_views/ecr_partition.spef``
======================  ==============================================================================

The partition's own Liberty view is never read, because its netlist stands in
its place. The script refuses a library file named after the partition. The
constraints are read behind a built tree (``clock_tree_built`` set), with every
clock propagated, as sign-off reads them.

What it judges
--------------

Every session reports the worst setup and hold slack over all paths, over the
paths that pass a pin of a partition instance (``_cross_``), over the paths
from register to register (``_register_``), and over the paths that start and
end inside each partition (``u_partN_``), with the start and end points of the
first three. The ten worst paths overall and across the boundary are written
next to the log. The shift session also measures the four shift phases.

A flop belongs to phase 0 if it lies in the top or in partition 0, and to phase
n if it lies in partition n. SRAMs, clock gates and the four flops of the shift
divider, which run on ``test_clk`` itself, are left out. The arrival of a flop
is the midpoint of the early and late rising arrival at its clock pin, which
removes the derates. It includes the phase's edge in the constraints (phase n
rises at n times 2.5 ns), so the spacing of phases n and n+1 is the difference
of their mean arrivals. The spacing of the worst pair of flops is judged as
well: from the latest flop of phase n to the earliest of phase n+1
(``spacing_NM_low_ps``), and from the earliest of phase n to the latest of
phase n+1 (``spacing_NM_high_ps``). Every flop of a phase then sees its
neighbours' edges inside the window, which the means alone do not show.

=================================  ===============================================
Figure                             Passes when
=================================  ===============================================
``setup_register_wns_ps``          at least 0, in every mode and corner
``hold_register_wns_ps``           at least 0, in every mode and corner
``setup_cross_wns_ps``             at least 0, in every mode and corner
``hold_cross_wns_ps``              at least 0, in every mode and corner
``u_partN_setup_wns_ps``           at least 0, in every mode and corner
``u_partN_hold_wns_ps``            at least 0, in every mode and corner
``unannotated_drivers``            0 among drivers that have a load
``partially_annotated_drivers``    0
``phaseN_flops``                   above 0 for each phase
``phaseN_skew_ps``                 at most 120 (latest minus earliest flop)
``spacing_01_ps`` to ``_30_ps``    between 2250 and 2750
``spacing_NM_low_ps``              between 2250 and 2750, for each adjacent pair
``spacing_NM_high_ps``             between 2250 and 2750, for each adjacent pair
``unclocked_flops``                0 (flops that no clock reaches)
``misplaced_flops``                0 (flops on another phase than their block's)
=================================  ===============================================

A session that ends with an error, runs out of time or leaves a figure out
fails, and so does any ``flat:`` line in its log that cannot be read. The
slack over all paths (``setup_wns_ps`` and ``hold_wns_ps``), the total
negative slack, the spread of phase 0 over the top's flops and partition 0's
apart and the skew with the derates kept are reported but not judged.

The slack over all paths includes the port paths, which are left to each
level's own sign-off. The port budgets of the top's constraints count from a
register near the mean clock arrival of every register that the clock
reaches. Flat, that mean includes the partitions' flops, and the SRAMs' clock
pins too, because a design linked without LEF does not mark them as macros.
Port paths are therefore timed against another reference than the sign-off's,
and their flat slack is no measure of the budget.

How to run it
-------------

Run every session and the verdict with::

    make flat-timing

To run on the routed databases before sign-off has run::

    make flat-timing FLAT_INPUTS=routed

A single session, for example shift mode at FF, is run with
``FLAT_MODES=shift FLAT_CORNERS=FF``. The sessions run one after another in
``build/flat/``. Each leaves ``MODE_CORNER.log`` with its figures as
``flat: MODE CORNER NAME VALUE`` lines, its run time and peak memory, and the
path reports ``MODE_CORNER_setup.txt``, ``_hold.txt``, ``_setup_cross.txt``
and ``_hold_cross.txt``. ``build/flat/summary.txt`` collects every figure, one
``flat: fail`` line for each failure and a final verdict line. The target exits
non-zero when the verdict is FAIL.

Bad cases
---------

``make flat-timing-bad`` shows that the check fails on bad inputs. Each case
runs one session (or reuses the log of the first case) in
``build/flat/bad/CASE/`` and passes only if the verdict is FAIL and the
summary holds the expected failure.

==================  =====================================================  ======================================
Case                Bad input                                              Expected failure
==================  =====================================================  ======================================
``late-phase``      ``tests/cases/flat_timing/late_phase.sdc`` sets        ``spacing_12_ps`` out of range
                    400 ps on the wire behind the phase 2 gate
``stopped-phase``   ``stopped_phase.sdc`` holds the phase 3 gate's         ``phase3_flops 0 (empty phase)``
                    enable low
``missing-spef``    the partition parasitics point at a missing file       ``missing partition parasitics``
``tight-setup``     ``tight_setup.sdc`` sets 800 ps setup uncertainty on   ``setup_register_wns_ps`` negative
                    ``core_clk``
``time-out``        a time limit of 5 s                                    ``session timed out``
``truncated-log``   the late-phase log cut before the phase figures        ``missing figures``
``garbled-log``     the late-phase log with ``hold_wns_ps -nan``           ``hold_wns_ps is not a finite number``
``flop-spacing``    the late-phase log with release 1.0's spacings at SS,  ``spacing_01_low_ps 2242.1``, and no
                    whose means all lie inside the window                  failure on a mean
==================  =====================================================  ======================================

The cases run in shift mode at SS, except ``missing-spef`` (func, FF),
``tight-setup`` (func, FF) and ``time-out`` (capture, FF). Each takes under
half a minute.

Results
-------

On sign-off's parasitics of runs top-r06 and part-r05 (the default inputs)
the check passes. Each session took under 17 s and 1.9 GB with four threads.

=======  ======  =========  ===========  =========  =========  ==========  =========
Mode     Corner  Setup reg  Setup cross  All paths  Hold reg   Hold cross  All paths
=======  ======  =========  ===========  =========  =========  ==========  =========
func     SS      2.4        16.5         2.4        18.2       45.3        15.3
func     FF      264.7      235.7        143.7      7.5        31.0        7.3
capture  SS      2.4        16.5         2.4        18.2       45.3        17.1
capture  FF      264.7      235.6        143.6      7.5        31.0        7.3
shift    SS      1530.1     1530.1       709.0      18.2       39.9        18.2
shift    FF      1785.0     1785.0       727.4      7.5        33.9        7.5
=======  ======  =========  ===========  =========  =========  ==========  =========

Figures are slack in ps. The worst setup path at SS lies inside the top
(``u_merge``), as in the top's own sign-off (+2.5 ps). Inside each partition
the flat hold slack at FF is 7.5 ps, against 8.2 ps in the partition's own
sign-off (run part-r05).

=====  ======  ===========  ===========  ==============  ==============
Phase  Flops   SS skew      FF skew      SS latency      FF latency
=====  ======  ===========  ===========  ==============  ==============
0      21587   34.9         51.3         690.1           393.2
1      12849   31.2         24.8         703.2           391.5
2      12849   31.2         24.8         701.8           392.7
3      12849   31.2         24.8         671.7           388.8
=====  ======  ===========  ===========  ==============  ==============

The spacings of the means from phase 0 to 1, 1 to 2, 2 to 3 and 3 to the next
phase 0 are 2513, 2499, 2470 and 2518 ps at SS and 2498, 2501, 2496 and 2505 ps
at FF. The worst pairs of flops lie 2,439 to 2,549 ps apart at SS and 2,463 to
2,540 ps at FF. On phase 0 the top's flops spread over 24.6 ps and partition
0's over 31.2 ps at SS.

In release 1.0 (runs top-r05 and part-r04) the phases 1 to 3 came 223, 193 and
41 ps early at SS, the spacings of the means were 2,277 to 2,652 ps, and the
worst pair of flops of phases 0 and 1 lay 2,242 ps apart, which the check now
fails (case ``flop-spacing``). Run phases-r01 gives the cause and the fix.

An earlier trial of the top (top-r01) failed here. Phase 0 spread over 143 ps
at SS, because partition 0's shift clock pin came about 100 ps late, and hold
failed from the top's ``u_bus_west`` flops into partition 0 in shift mode. The
shift stage of the top's flow now matches partition 0 to the top's registers
at FF.

eco-r03: two mends of the top in release 1.2's patch, and sign-off of both levels
==================================================================================

Two faults of the top's RTL were found after eco-r02, and the shift
workload's power counted the SRAMs as idle. Release 1.2 was not yet declared,
so both mends went into its RTL patch and its metal patch on release 1.1's
routed top, and the shift power into sign-off's configuration. This run made
the patch, judged it, and signed off both levels with both workloads. It ran
in the project's build on a new machine, at commits 27198cc to d890549.

The faults
----------

A batch whose first beat came on the edge after ``block_batches`` rose was
overwritten by the memory test. The drain state started the test on the
ingress ``idle`` output, which reads only the registered beat count, while
the registered ``ing_ready`` still took that beat. From an idle block, a
BIST_START apply and a first beat on core edge 5 after the ring edge gave
token 0 the test's data (``residual 1``, weight ``ffff`` on all four
entries). A BIST_START held through a core reset led to the same case.

A ring reset that asserts on the edge that takes an apply could split it.
The 74-bit hold register loaded on ``rst && apply_edge`` while the request
flop alone decides whether the words go, and the reset reaches the flops at
different times within one ring period.

The SRAM clock gates take ``scan_en`` on their test enables and the chip
enables come from scan flops, so every SRAM is clocked and accessed while
the chains shift. The shift variants took the Liberty's 0.38 to 0.58 mW for
each SRAM instead of the specification's active figures.

The patch
---------

The hold register now loads on ``apply_edge`` alone, and the ingress reports
idle only while ``ing_ready`` is low. Each try patched release 1.1's routed
top (DEF and ODB checksums of ``eco/start.md5``, rebuilt byte for byte on
this machine in 771 s with both levels) in under two minutes at 4 threads,
and was read with the route reports.

=====  ========================================================  =====================  ==================
Try    Change                                                    Setup, SS              Result
=====  ========================================================  =====================  ==================
1      idle && !accept: a spare inverter on accept and an AO22   -126.6 ps, func and    missed
       after the drain state's AND5, into its four loads         capture (ing_valid to
                                                                 ``bist_state[1]``)
2      idle && !ing_ready: the AO22 on ready_reg's QN, no        +0.4 ps capture,       met, thin
       inverter; the hold muxes' OR2 B input joined to its A     +1.9 ps func
3      as 2, the OR2's B input on cluster c009's low tie         +2.4 ps func and       met, the patch
                                                                 capture
=====  ========================================================  =====================  ==================

In try 1 the ``ing_valid`` port arrives 333 ps into the cycle after a clock
latency of 495 ps, and the AO22x1 took 118 ps to drive the AND5's loads, two
of them buffers to the partitions' ``cfg_bist_start`` flops. ready_reg is a
flop, so try 2 starts the path about 400 ps earlier. The test then starts
one core cycle later when no beat came, and BIST_DONE with it, which the
memory test's polls did not see (2,676 cycles as before). In
try 2 the inverter on !apply_edge drove both OR2 inputs, and the ring_apply
path into ``apply_data[24]`` fell from +2.4 to +0.4 ps in capture mode. The
tie gives it back.

The patch uses 14 spares and reroutes 32 nets, and no other. The new gate,
``drain_start`` on ``spare_c043_AO22x1_0`` at (319.113, 45.765), lies 5.0 um
from the centre of its pins. No gate of the start loses its load.

Route reports, start (eco-r01) against the patch::

  route_report: func_SS setup_wns_ps 2.4      ->  2.4
  route_report: capture_SS setup_wns_ps 2.4   ->  2.4
  route_report: capture_FF hold_wns_ps 4.1    ->  4.2
  route_report: shift_SS setup_wns_ps 87.0    ->  87.0
  route_report: shift_FF hold_wns_ps 7.5      ->  7.6

Checks before sign-off
----------------------

======================  ==============================================================================
Check                   Result
======================  ==============================================================================
frozen (``--only``)     13 of 14: M1 shows VIA12s of five more nets (``_08269_``, ``_21033_``,
                        ``_23319_``, ``eco_r12_drain_start``, ``spare_c043_low``), now under except
electrical, structure   19 of 19, 7 of 7
equiv, rtl              pass (``make eco-signoff-equiv``)
start against RTL       differs first at ``ring_dout[12]`` (``make eco-compare``)
masks                   M2 to M7 and V1 to V6 changed, 12 masks; the M1 bad case fails
spare lists             the start's 1,365 cells and ties without the 14 used; both bad lists fail
memory test             42 SRAMs, STATUS ``0x1001``, BIST_DONE read 2,676 core cycles after the apply
routed check            every mode and corner met, the nine violation reports at 0, bad cases fail
testbench, unit         bench 21 of 21, unit 8 of 8; on the previous RTL patch the boundary run fails
                        at edge 5 and the ring's unit bench on the hold register
fix's mutants           7 killed of 7 (``make eco-mutants``)
======================  ==============================================================================

Sign-off
--------

``make signoff`` runs each level's sign-off, the partition first, then the
project's own checks. Its steps ran here in two parts on one build, one
sign-off run at a time: ``make signoff-partition SIGNOFF_SHIFT_FULL=1`` at
commit 29e2055, whose partition inputs are those of d890549, then the top's
two runs as ``signoff-top`` gives them, at commit d890549, and then the own
checks of ``make signoff``. Each run wrote its figures (``--record``); the
release bars did not run, so release 1.2 is not declared from it.

======================  ===================================  =========  ==================
Run                     Verdict                              Minutes    Machine peak
======================  ===================================  =========  ==================
partition, 8 threads    SIGNOFF PASS, 29 checks              30
partition, shift        SIGNOFF PASS, 29 checks              30
top, 4 threads          SIGNOFF PASS, 30 checks              92.6       38.6 GiB, no swap
top, shift              SIGNOFF PASS, 30 checks              84.0       45.9 GiB, 0.2 GiB swap
======================  ===================================  =========  ==================

::

  SIGNOFF PASS ecr_partition: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ecr_partition-shift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ecr_router: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS ecr_router-shift: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check compared the locked limits in all four runs. The frozen check
was judged and passed at both levels (27 of 27 items in the partition, 14 of
14 in the top, 33 nets rerouted, no cell added, removed, resized or moved).
The top's bench, gate-level runs on both netlists and mutant check include
``+test=ring_bist +then=bist_boundary``. The record check wrote the figures;
against release 1.1's the top's synthesized cells went from 29,989 to 30,010
and every other figure moved by less than 0.1%, the shift power aside.

====================================  ==================  ==================
Figure                                Release 1.1         This run
====================================  ==================  ==================
setup, top, SS / TT / FF              +2.5 / +112.6 /     +2.5 / +113.0 /
                                      +159.7 ps           +159.6 ps
hold, top, SS / TT / FF               +20.7 / +13.7 /     +20.7 / +13.8 /
                                      +4.1 ps             +4.2 ps
setup / hold, partition               +24.9 / +8.2 ps     +24.9 / +8.2 ps
power, functional                     269.7 mW            269.7 mW
power, shift workload                 59.0 mW             153.7 mW
drop, top, functional                 1.92% / 1.86%       1.92% / 1.86%
drop, top, shift workload             0.42% / 0.41%       1.11% / 1.08%
drop, partition, shift workload       0.035%              0.053%
coverage, top, lines / branches       99.2% / 97.4%       99.5% / 97.7%
mutants, top, all / control           90% / 70%           90% / 70%
====================================  ==================  ==================

The top's worst setup path is still ``u_merge.rank_token[1]`` to
``fb_token[19]``, and its worst hold ``act_in[517]`` at FF. The drop and the
shift power are worked out in drop-r03.

Own checks
----------

==========================  ======================================================================
Check                       Result on these layouts
==========================  ======================================================================
scan toggle                 0.499 to 0.501 of the shift pulses at each chain's quietest flop, both
                            levels; the quiet chain fails
routed check                every mode and corner met (top setup +2.4 ps SS, hold +4.2 ps FF),
                            the nine violation reports at 0, every spoiled copy fails
flat timing                 6 sessions pass, 8 bad cases fail; phase skew 34.9 / 31.2 ps at SS,
                            51.3 / 24.8 ps at FF; spacings of means 2,470 to 2,518 ps at SS,
                            worst flop pairs 2,439 to 2,549 ps at SS and 2,463 to 2,540 ps at FF
memory test                 all 42 SRAMs, STATUS ``0x1001``, BIST_DONE 2,676 core cycles after
                            the apply; the bad SRAM (``0x1043``) and the unwritten SRAM fail
shift simulation            40 chains, 151,250 bits, 0 failures; the five faulty inputs fail
spare lists                 1,104 in the partition; the top's start list without the 14 used;
                            both bad lists fail
start, masks                checksums pass, a moved cell and a missing database fail; M2 to M7 and
                            V1 to V6 changed, the M1 bad case fails
hand-off                    ``make handoff handoff-bad`` passed in 1 min 28 s; the top's SPEF holds
                            50,639 nets, 14 more than release 1.1's, the GDS 190,625,952 bytes
==========================  ======================================================================

A second ``make eco-patch`` into another folder, after the sign-off runs,
wrote the same patched DEF (MD5 ``16afb60e...``) and the same records of
spares and connections.

Not run here: the release bars and a clean clone, so release 1.2 is not
declared from this run, and CI on these commits.

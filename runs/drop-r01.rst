drop-r01: SRAM power and the static drop of both workloads
==========================================================

Until this run neither level's sign-off configuration set any macro power,
so power and drop took each SRAM's power from the kit's Liberty, and the
top's shift run priced each partition at its functional power.

SRAM power
----------

The power check's instance table gives each SRAM's power from Liberty on
each workload (top-r04 and part-r03, mW):

=====================  ======  ============  ============  ==================
SRAM                   Copies  Functional    Shift         Specification
=====================  ======  ============  ============  ==================
``fakeram_256x128``    32      3.28 to 3.32  0.57 to 0.60  3 active, 0.2 idle
``fakeram7_256x32``    4       1.439         0.379         2 active, 0.2 idle
``fakeram_256x64``     4       1.440         0.380         2 active, 0.2 idle
``fakeram7_64x256``    2       0.306         0.393         2 active, 0.2 idle
=====================  ======  ============  ============  ==================

Every top SRAM is written or read in each batch of the functional workload,
so each counts as active there. ``signoff/ecr_router.power.toml`` adds 0.57 mW
to each 256x32 and 256x64 SRAM and 1.70 mW to each 64x256 SRAM, so none
counts less than 2 mW. On the shift workload the SRAMs are idle and Liberty
already gives more than 0.2 mW, so ``signoff/ecr_router.power-shift.toml``
adds nothing to them. The score-bank SRAMs need nothing added on either
workload. The top's configuration takes one of the two files by its variant.

The top's shift run first read each partition's power from the partition's
shift run. Sign-off matches a partition's own run by the GDS that the run
read, and a run of power and drop only reads none, so the partitions counted
0 mW (10.8 mW in all, 0.18% drop). The shift file now gives each partition
the 12.11 mW of its shift run (part-r04).

Shift workload
--------------

The shift workload drives 0011 into every chain. ``make scan-toggle`` reads
each level's shift activity and finds that the quietest flop of every chain
toggles on 0.500 to 0.501 of the shift pulses; flops that the functional
part of the workload also moves toggle more.

Drop
----

Static drop at the typical corner, from sign-off's ir check (runs part-r04
and top-r05, with each shift variant). The partition's own drop adds to the
top's at its supply pins, so the sum bounds the drop at a partition's cells.
Static drop grows with the current, so at 1.25 times the power it is 1.25
times as large.

==========  ====  =========  =======  ======  ===============  =====
Workload    Rail  Partition  Top      Sum     Sum at 1.25 x    Limit
==========  ====  =========  =======  ======  ===============  =====
functional  VDD   0.235%     1.923%   2.158%  2.70%            3%
functional  VSS   0.221%     1.869%   2.090%  2.61%            3%
shift       VDD   0.035%     0.425%   0.460%  0.57%            3%
shift       VSS   0.034%     0.413%   0.447%  0.56%            3%
==========  ====  =========  =======  ======  ===============  =====

The block's power is 271.1 mW on the functional workload (each partition
54.75 mW, the top's SRAMs 20.1 mW with the added power) and 59.2 mW on the
shift workload. Against the top's own limit of 2.0% the functional workload
reads 1.92% on VDD, with its worst point at ``u_part0``'s supply pins; the
grid and bumps were left as they are (M8 2 um every 10 um, M9 1.6 um every
5.2 um, 42 bumps a net).

Not checked
-----------

SRAM power and the partition's power rest on the kit's typical-only SRAM
views and on the specification's SRAM figures, so every drop figure here is
an estimate. The drop is static: no dynamic or vectorless drop was run.

top-r04: the top's layout of record
===================================

This run differs from top-r03 in the M9 straps only: the deck allows M9 up to
2 um wide, so each net gets a 1.6 um strap every 5.2 um, 1 um from the next
as the spacing table asks for wires over 1 um wide. A first try at 0.9 um
spacing broke that rule in 267 places, which ``make routed-check`` found in
the router's report after the routed-database repair. The layout is that of
commit df26893, built with ``make top-final NUM_CORES=4``; the placement
changed with the grid, so the clock tree and the later stages were built
again. A clean clone of the repository, taken through the CI steps of both
levels' layout, rebuilt the same routed DEF byte for byte.

Results
-------

Figures from ``make top-route-report`` and ``make routed-check``:

==========================================  ================  ================
Figure                                      top-r03           top-r04
==========================================  ================  ================
Setup WNS, func / capture at SS (ps)        0.2 / -3.4        1.4 / -2.1
Hold WNS, func / capture at FF (ps)         -10.8 / -8.7      -10.8 / -8.6
Hold WNS, shift at SS / FF (ps)             -27.7 / -24.0     -28.1 / -23.9
Register clock latency, mean SS / FF (ps)   531.8 / 284.0     532.5 / 284.4
Partition clock pins at SS (ps)             186.2 to 223.3    186.2 to 224.9
SRAM clocks ahead at SS (ps)                32 to 48          31 to 49
Hold cells, top (share of its cell area)    10.33%            10.41%
Hold cells, whole block                     3.45%             3.47%
SLVT cells, top / block                     12.7% / 7.6%      13.7% / 7.9%
Cells (without taps and fill)               48,561            48,749
Cell area (um2)                             6,828.5           6,839.0
Utilization (cells, taps, macros)           78.9%             78.9%
Router violations                           0                 0
==========================================  ================  ================

Every miss in the project's report is an input-port path (``act_in``,
``ing_data``, ``cw_tready``, ``gl_tready``). Of the top's 711.7 um2 of hold
cells, 457.0 sit on port paths, 149.8 on partition pins, 46.2 on scan hops,
2.4 on SRAM inputs and 56.3 elsewhere.

The project's own checks on this layout pass: flat timing (phase 0 spreads
over 85.4 ps at SS and 66.4 ps at FF, spacings 2325 to 2657 ps, register and
cross-boundary paths met), the memory test of all 42 SRAMs on the final
netlists (STATUS 0001) with its two bad cases, and the shift simulation of
all 40 chains on the final netlists with its five bad cases.

Sign-off
--------

``signoff run signoff/ecr_router.toml -j 6 --record`` on this layout, with
the partition's run of part-r03 in place::

  PASS  electrical   19 of 19 items passed
  OPEN  slack        56 of 63 items passed
        fail hold/func/FF: -0.013618 ns (at least 0), act_in[489] to
        u_bus_west.bus_out[489]$_DFF_P_/D; 218 of 21036 endpoints miss [open]
        fail hold/capture/FF: -0.014643 ns; 242 of 21283 endpoints miss [open]
        fail hold/shift/FF: -0.02098 ns; 582 of 21323 endpoints miss [open]
  PASS  crossings    11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  clocks       18 of 18 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved
        equivalent)
        note: survivors were not tried for differences that no output uses:
        yosys exited with -9
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL ecr_router (not signed off): 27 passed; failed: mutants;
  open: slack

The run took 56 minutes at 6 threads. Setup slack is +6.6 ps, power 263.7 mW
on the functional workload.

Setup is met in every mode and corner. Hold fails only on input-port paths,
which signoff/pending lists: by 13.6 ps (func), 14.6 ps (capture) and
21.0 ps (shift) at FF, 13.6 ps at SS and 7.2 ps at TT in shift mode, and by
2.2 ps at SS in func and capture mode. The static drop is 13.5 mV on VDD
(1.93%) and 13.2 mV on VSS (1.89%) on the functional workload, and 1.91% on
the shift workload (the variant ``-shift``, 229.2 mW with each partition at
its own functional run's 54.5 mW).

The mutant check failed because its proofs, which set aside mutants that no
output can see, were killed for want of memory (exit -9) while the drc check
ran beside them, as in top-r03. The same check alone (``make function-top``,
the CI step, at 4 threads) passed 2 of 2 on this RTL, so the failure is not
listed in signoff/pending, where a row under which nothing fails would fail
that CI step.

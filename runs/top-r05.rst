top-r05: the top on its outline, with input-port hold closed
============================================================

This run puts the top on the outline of the specification's die area goal
(at most 198,500 um2) around the partitions of part-r04, and closes hold on
the input ports, which top-r02 to top-r04 left open. The layout is that of
commit beafda4, built with ``make top-final NUM_CORES=4``.

Input-port hold: what the paths showed
--------------------------------------

In top-r04 every hold miss was an input-port path. The worst of each group,
from sign-off's timing of that layout (slack in ps):

============  ==========  ==========  ==========  ==========  ==========
Port group    func FF     capture FF  shift FF    shift SS    shift TT
============  ==========  ==========  ==========  ==========  ==========
act_in        -13.6       -14.6       -21.0       met         -7.2
ing_data      -1.9        -2.9        -9.3        -13.6       -6.3
ing_valid     met         met         -2.7        -3.2        met
cw_tready     met         met         -4.2        -5.0        -2.3
gl_tready     met         met         -1.1        met         met
============  ==========  ==========  ==========  ==========  ==========

The worst, ``act_in[489]`` to the edge flop ``u_bus_west.bus_out[489]``
beside its pin, at FF in shift mode::

  433.1  data arrival: the reference register's early clock (365.7), five
         hold buffers (57.0) and the port buffer (11.4)
  447.0  capture clock, late, at the edge flop
  454.1  data required: uncertainty 8.0, pessimism removed -8.7, hold 7.8
  -21.0  slack

The same path at SS in func mode had five hold buffers (140 ps there) and
still 31.6 ps of setup slack. Without them it would have had about 170 ps,
not the 250 ps that a 55% budget suggests, because the budget counts from
the reference register's late arrival (592.2 ps) and the edge flop's clock
came early (494.9 ps): 97 ps of the period went to the clock tree's spread
and derates. At FF the same effect took 82 ps. Both scale with the latency
of the top's registers (532 ps at SS, 284 ps at FF), so the path needed
about 82 ps of delay at FF, about 205 ps at SS, against 197 ps of setup
room. The causes:

* **Latency.** The top's registers follow the tree that the builder makes
  from the core clock mux, and the partitions are delayed to meet them. The
  mux drove the tree's root directly with a 184 ps slew at SS (100 ps in
  the mux, 68 ps in the next stage), the tree used RVT buffers, and the
  clock port drove the mux and the four partition branches over long wires.
  The partition branches themselves took 257 ps at SS to the far partitions
  on BUFx12f RVT every 90 um.
* **The repair's reference register.** The routed-database repair ran hold
  at FF in a session of both corners, which picks another reference register
  for the port budgets than sign-off, one corner at a time, does. It saw the
  act_in ends as met where sign-off saw them miss by 14 ps, so it added
  nothing there. The shift-mode repair left input ports out on purpose.
* **Shift mode.** In shift mode the functional inputs were timed against
  phase 0 at the D pins of scan flops whose SE is held at 1. The kit's
  setup and hold arcs on D carry no condition on SE, so these checks stood,
  though with SE at 1 the flop loads SI and D captures nothing.
* **The tready ports.** ``cw_tready`` and ``gl_tready`` enable every data
  and tail flop of their stream masters (233 and 535 ends). Their misses were
  in shift mode only; with the two fixes above they meet by 10.0 and 17.7 ps
  at FF and 19.4 and 23.1 ps of setup at SS, so the output stage of the
  stream masters was left as it is. The same holds for ``ing_data``,
  ``ing_valid`` and ``ing_last`` (480, 167 and 1 ends).

Fixes
-----

* The partition's tree is shorter (run part-r04), a BUFx16f (LVT) beside
  the core clock mux takes its load, the top's tree is built from LVT
  buffers, and each partition branch is a chain of LVT BUFx16f about every
  60 um from the port. The registers' mean latency fell from 532.5 to
  458.8 ps at SS and from 284.4 to 266.6 ps at FF (func mode).
* Each partition pin is delayed until its flops meet the mean of the top
  registers in its fan-in and fan-out, with the partition's insertion read
  as the mean of its view's min and max clock tree paths (the max runs to
  the partition's SRAM clocks).
* The routed-database repair notes each input-port end's setup slack at SS,
  in a session of that corner alone, and then repairs hold at FF on input-port
  ends only, one mode a session, where the setup slack covers 2.6 times the
  delay added at FF plus 3 ps. On this layout no input-port end needed it:
  the capture repair at both corners already left 9.7 ps at FF. The
  router's repair still padded 80 ends elsewhere that it judged met too
  narrowly for coupling (``RSZ-9495``), which the step's false paths on the
  other D pins did not hold back, since they lie on clock-gate and partition
  pins.
* In shift mode the checks from the functional inputs to the D pins of scan
  flops are dropped (constraints, shift mode). Every scan flop lies on a
  chain, and the shift simulation of the final netlists drives random values
  on the functional inputs while it checks every chain bit for bit.

Results
-------

Figures from ``make top-route-report`` (one corner and mode a session, as
sign-off reads the port budgets):

==========================================  ================  ================
Figure                                      top-r04           top-r05
==========================================  ================  ================
Die (um2)                                   201,900           198,275
Setup WNS, func / capture at SS (ps)        1.4 / -2.1        14.2 / 14.2
Hold WNS, func / capture at FF (ps)         -10.8 / -8.6      9.7 / 9.7
Hold WNS, shift at SS / FF (ps)             -28.1 / -23.9     17.2 / 9.7
Register clock latency, mean SS / FF (ps)   532.5 / 284.4     458.8 / 266.6
Hold cells, top (share of its cell area)    10.41%            7.21%
Hold cells, whole block                     3.47%             2.81%
SLVT cells, whole block                     7.9%              5.2%
Utilization (cells, taps, macros)           78.9%             78.6%
Router violations                           0                 0
==========================================  ================  ================

Flat timing across the hierarchy (``make flat-timing FLAT_INPUTS=routed``)
passes: cross-boundary setup +15.9 ps at SS and hold +30.3 ps at FF, hold
inside the partitions +7.7 ps at FF, every phase's skew at most 45.6 ps, and
the phase spacings (means) 2,271 to 2,658 ps at SS and 2,378 to 2,594 ps at
FF. The earliest flop of phase 1 follows the latest flop of phase 0 by
2,238.6 ps at SS, 11.4 ps short of 2,250 ps; the spacing check judges the
phases' mean arrivals.

Sign-off
--------

``signoff run signoff/ecr_router.toml -j 4 --record`` on this layout, with
the partition of part-r04 and nothing heavy beside it::

  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  crossings    11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  clocks       18 of 18 items passed
  PASS  mutants      2 of 2 items passed, 4287 s
  PASS  drc          3 of 3 items passed, 5100 s
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS ecr_router: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

The run took 85 minutes; runs/memory-r01.rst gives its memory. Setup slack
is +21.4 ps at SS, hold +0.16 ps at FF in func mode (``act_in[171]`` to its
edge flop), +0.30 ps in capture mode and +9.5 ps in shift mode. The project's
route report read +9.7 ps at FF on the same layout: the two sessions extract
the wires apart, and sign-off's mean clock arrival then picks another
reference register for the port budgets (``u_top_ctrl.gd_token_reg[423]``),
whose early arrival lies closer to the edge flops' late one. The margin is
met but thin. The variant with the shift workload passed power and drop
(runs/drop-r01.rst).

The project's own checks on this layout pass: flat timing on sign-off's
parasitics (cross-boundary setup +34.8 ps at SS and hold +26.9 ps at FF;
phase skews 43.2 ps for phase 0 and 28.4 ps for the others at SS, 40.6 and
22.6 ps at FF; spacings 2,277, 2,530, 2,652 and 2,541 ps at SS, 2,380, 2,519,
2,593 and 2,509 ps at FF), the memory test of all 42 SRAMs on the final
netlists (STATUS 0001 after 2,941 cycles) with its two bad cases, the shift
simulation of all 40 chains on the final netlists with its five bad cases,
``make scan-toggle`` and ``make routed-check``.

Not checked
-----------

Paths that touch an SRAM rest on the kit's typical-only SRAM views and are
estimates. The top's routed-database repair did not re-run setup at SS after
its input-port hold step; on this layout that step added no delay to any
input-port end.

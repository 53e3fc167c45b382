top-r06: the top with spare cells, balanced shift phases and sign-off port hold
===============================================================================

This run signs off the top of the first revision after release 1.0, around
the partitions of part-r05. The layout is that of commit 6daf21e, built with
``make signoff-layouts`` (4 threads for the top), and signed off with
``--record`` at 4 threads. Against top-r05 it adds:

* spare cells, 105 clusters over the strip and the bus edge columns (run
  spare-r01);
* routed wires read as sign-off extracts them, before the constraints, in
  every step of the routed repair and in the route report, and input-port
  hold delayed one buffer at a time (run extract-r01);
* delay buffers at the shift clock pins of partitions 1 to 3 (run phases-r01).

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 463 s
  PASS  slack        63 of 63 items passed, 787 s
  PASS  lvs          7 of 7 items passed, 928 s
  PASS  ir           2 of 2 items passed, 1234 s
  PASS  mutants      2 of 2 items passed, 4882 s
  PASS  drc          3 of 3 items passed, 5723 s
  SIGNOFF PASS ecr_router: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 95.6 minutes. The record check wrote the figures to
runs/signoff.csv. The mutant check caught 27 of 30 and 14 of 20 in control
logic (90% and 70%), with the survivors of the kinds that *Verification of
the expert-choice router* explains.

Slack
-----

Worst slack in ps, sign-off against the route report of the same layout:

=============  ====================  ====================
Mode, corner   sign-off              route report
=============  ====================  ====================
func SS        setup +2.5            setup +2.4
func FF        hold +4.6             hold +4.6
capture SS     setup +2.5            setup +2.4
capture FF     hold +4.1             hold +4.1
shift SS       setup +87.1           setup +87.0
shift FF       hold +7.5             hold +7.5
=============  ====================  ====================

The two now agree within 0.1 ps, where in top-r05 the route report read
input-port hold at FF 9.5 ps better than sign-off. The worst hold at FF is
the input port ``act_in[517]`` into the bus edge flop ``u_bus_west``, in func
and capture mode alike. The port-hold step left four ``u_ingress`` ends
between +1.4 and +2.0 ps in a trial build, because their setup at SS could
not pay for a buffer. In this layout no port end was below its 2 ps margin.

Setup at SS fell from +21.4 to +2.5 ps. The worst path runs between two
registers of ``u_merge`` (``rank_token`` to ``fb_token``) through a chain of
buffers that the routed capture repair added for hold. With the port budgets
read as sign-off reads them, that repair saw about 1,035 failing ends at the
start against 1,021 in top-r05, and hold cells rose from 7.21% to 7.98% of
the top's cell area. The setup step at SS then stops at its 2 ps margin. The
margin is met and thin.

Other figures
-------------

======================================  ==================  ==================
Figure                                  top-r05             top-r06
======================================  ==================  ==================
setup, SS / TT / FF (func, capture)     +21.4 / +118.9 /    +2.5 / +112.6 /
                                        +164.3 ps           +159.7 ps
hold, SS / TT / FF (worst of modes)     +10.1 / +7.6 /      +20.7 / +13.7 /
                                        +0.2 ps             +4.1 ps
register latency, SS / FF               471.1 / 275.3 ps    458.7 / 266.2 ps
clock slew at register pins, TT         28.9 ps             32.8 ps
port registers from the mean, SS        19.0 ps             19.2 ps
cells placed                            44,193              45,528
cell area                               6,407.2 um2         6,550.3 um2
hold cells, top's own / block           7.21% / 2.81%       7.98% / 2.96%
SLVT share of the block                 5.2%                4.3%
power, functional workload              271.1 mW            269.7 mW
static drop, functional, VDD / VSS      1.92% / 1.87%       1.92% / 1.86%
die area                                198,274 um2         198,274 um2
======================================  ==================  ==================

The spare cells stayed free after routing (``make spare-list``: 1,260 cells
and 105 ties).

Shift workload
--------------

The top's run with the shift workload ran every check, not power and drop
alone, at 4 threads in 92.4 minutes::

  PASS  power        5 of 5 items passed, 706 s
  PASS  ir           2 of 2 items passed, 1136 s
  PASS  drc          3 of 3 items passed, 5532 s
  SIGNOFF PASS ecr_router-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its power is 59.0 mW with each partition at 12.06 mW (part-r05's shift run),
and its static drop 0.42% on VDD and 0.41% on VSS (0.43% and 0.41% in
top-r05). Each chain's quietest flop toggles on 0.499 to 0.501 of the shift
pulses (``make scan-toggle``).

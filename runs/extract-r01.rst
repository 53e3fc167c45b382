extract-r01: input-port hold as sign-off reads it
=================================================

Release 1.0 met input-port hold at FF on the top by +0.16 ps in sign-off
(``act_in[171]`` into ``u_ingress``, func mode), while the project's route
report of the same layout read +9.7 ps as its worst hold. The routed repair
works from the project's own timing, so it could not see the ends that
sign-off saw.

Cause
-----

Each session below timed the routed top of release 1.0 (layout of run top-r05)
at FF in func mode, with the constraints as committed.

==========================================  =================  ================================  ==============
Session                                     Mean latency (ps)  Reference register                ``act_in[171]``
==========================================  =================  ================================  ==============
sign-off (its own SPEF, read before SDC)    275.3              ``u_top_ctrl.gd_token_reg[423]``  +0.16 ps
the router, sign-off's SPEF before the SDC  275.3              ``u_renorm.significand[28]``      +0.14 ps
the router, own SPEF before the SDC         271.9              another register                  +5.5 ps
route report (own SPEF, after the SDC)      not read           chosen on bare pins               above +9.7 ps
==========================================  =================  ================================  ==============

Two things differed, and both moved the reference register of the port
budgets, which the constraints choose as the register nearest the mean clock
arrival at the moment they are read.

* Order. Sign-off reads the parasitics and then the constraints. The route
  report, the routed repair and the partition's views read the constraints
  first, so the reference register was chosen from arrivals without wires.
* Extraction. The router's own extraction gave 132.9 pF of net capacitance
  where sign-off's gave 121.7 pF, and setting the kit's via resistances in its
  session changed nothing. Sign-off extracts the routed DEF with the open
  OpenROAD, each cut layer given the kit's via resistance from ``setRC.tcl``.
  The same steps in ``flow/common/extract.tcl`` wrote a SPEF equal to
  sign-off's, line for line apart from the date.

With both as sign-off has them, the two timers pick registers 0.02 ps apart
and read the same slack.

Fix
---

Every project step that times routed wires now reads that extraction, before
the constraints: the route reports of both levels, the partition's routed
views, each step of the top's routed repair (one extraction of each step's
DEF) and the hand-off's parasitics. The router still times and repairs, on
that SPEF.

Before and after
----------------

The top was rebuilt from the placement of release 1.0 at commit 33b3b4e, with
the new extraction and the constraints still read first, and once more with
the constraints read after the wires. In that second trial the stock hold
repair of the port-hold step, now seeing the true figures, put 14 buffers on
three ``u_ingress`` ends that needed 0.5 ps, partly on nets that other ends
share, and setup at SS fell to -70.3 ps on ``ing_data[54]`` into
``u_ingress.sc_data[60]``. The step now delays an end with BUFx2 cells that
drive that end alone, one at a time, while its setup at SS pays for 2.6 times
at least 15 ps. The ends it can't pay for stay as they are (four ends between
+1.4 and +2.0 ps in the trial).

==================================  ==================  ==================
Worst slack, top                    top-r05             top-r06
==================================  ==================  ==================
hold at FF, route report            +9.7 ps             +4.1 ps
hold at FF, sign-off                +0.16 ps            +4.1 ps
setup at SS, route report           +14.2 ps            +2.4 ps
setup at SS, sign-off               +21.4 ps            +2.5 ps
==================================  ==================  ==================

In top-r06 (the layout of commit 6daf21e, with spare cells and the phase
step as well) the route report and sign-off agree within 0.1 ps in every
mode and corner (runs/top-r06.rst). The partition's views moved by a few
picoseconds with the new extraction (``shift_clk`` insertion at FF 202.7 to
201.0 ps, at SS 357.8 to 353.2 ps) and not at all with the new order.

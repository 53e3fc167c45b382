cells-r01: cells of the platform's dont-use list in the final netlists
======================================================================

The platform's dont-use list bars every ``*xp*`` cell, and the layout flows
pass it to every stage, yet the placed top of top-r04 held about 2,000 of
them. This record says where they come from and what was checked.

Where they come from
--------------------

Counts of ``*xp*`` cells in the partition's databases of part-r04, by stage
(a session of the router reading each database):

=========================  =======  =======  ========  =========  ==========
Stage                      INVxp33  INVxp67  NOR2xp67  NAND2xp67  HB cells
=========================  =======  =======  ========  =========  ==========
synthesized netlist        0        0        0         0          0
floorplan                  9,009    2,203    1,211     53         14
global placement           6,656    251      1,021     34         0
clock tree and its repair  6,432    247      977       33         1,707
global route (final)       6,432    247      976       33         3,326
=========================  =======  =======  ========  =========  ==========

* The small inverters and gates enter at the floorplan stage, in the stock
  flow's timing repair ahead of placement (``repair_timing -sequence
  unbuffer,sizeup,swap,vt_swap``, which resized 27,322 instances there),
  although the list is passed to that stage. At the top the repairs' logic
  rebuilds add more of them (938 of the top's are named ``remap``).
* The HB delay cells are freed on purpose in the clock-tree and routing
  stages for hold repair, since they give the most delay for their area. The
  top's routed-database repair bars them again.

The final top holds 1,034 ``INVxp33``, 647 ``HB1xp67``, 141 ``OAI21xp5``,
107 ``HB4xp67``, 104 ``NAND2xp5``, 82 ``NOR2xp67``, 80 ``INVxp67`` and
63 ``XOR2xp5`` among others (top-r05).

What was checked
----------------

Both levels passed every sign-off check with these cells in place: the
layout checks (drc, lvs, routing, electrical), timing in every mode and
corner, power and drop, and the gate simulation (runs part-r04 and top-r05).
They are therefore left in, and the specification lists them under "Cells
from the platform's dont-use list". They were not kept out, because that
needs a change of the stock flow's floorplan stage and a new layout of both
levels.

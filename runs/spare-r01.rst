spare-r01: spare cells in both levels
=====================================

This run adds spare cells to both levels after global placement, as the
specification describes in "Spare cells". Both levels were built from an
empty build folder at 4 threads: ``make partition-place partition-views``,
``make partition-final partition-routed-views``, ``make top-place`` and
``make top-final``, then ``make partition-route-report top-route-report``.
The top's layout is that of commit 7d0b185. The partition's was built from
the working tree just before it, whose insertion step put the same 92
clusters in the same places as the step of 7d0b185 does on the same placed
database.

The figures without spares come from the same commands on commit db409ce,
in a folder of their own and at the same thread count. That build gave
exactly the cells, cell area, utilization, hold cells and SLVT share of
runs part-r04 and top-r05.

Spares
------

==========================  ===============  ===============
Figure                      ecr_partition    ecr_router
==========================  ===============  ===============
clusters                    92               105
spare cells                 1,104            1,260
ties                        92               105
area with the ties (um2)    118.0            134.7
share of the cell area      1.24%            2.33%
free after routing          1,104            1,260
==========================  ===============  ===============

The area share is of each level's cell area at global placement, as the
insertion step prints it. ``make spare-list`` found every spare of both
routed databases still on its tie, with its output open and dont_touch set.

Route reports
-------------

Slack in ps, from ``make partition-route-report top-route-report``. These
reports read the router's own extraction, as before run extract-r01.

=========================================  ======================  ======================
Figure                                     without spares          with spares
=========================================  ======================  ======================
partition setup, SS / TT / FF              38.9 / 147.0 / 202.1    18.0 / 123.9 / 192.4
partition hold, SS / TT / FF               15.3 / 9.6 / 2.2        17.0 / 15.2 / 6.9
partition cells                            63,828                  65,239
partition cell area (um2)                  9,820.1                 9,964.3
partition utilization                      61.1%                   61.6%
top setup at SS, func / capture / shift    14.2 / 14.2 / 83.6      12.6 / 12.1 / 74.3
top hold at FF, func / capture / shift     9.7 / 9.7 / 9.7         6.5 / 3.2 / 9.7
top cells                                  44,193                  45,525
top cell area (um2)                        6,407.2                 6,537.3
top utilization                            78.6%                   78.6%
hold cells, top's own / block              7.21% / 2.81%           7.81% / 2.93%
hold cells, partition                      2.09%                   2.13%
SLVT share of the block                    5.18%                   4.30%
=========================================  ======================  ======================

``make routed-check`` passed on both builds. The partition's worst setup
path at SS is now inside a top-k unit (``held_score``), where the clusters
crowd the insertion loop, against an ``act_in`` path to the bus stage
before. The top's worst hold at FF is now the input port ``ing_data[96]``
to ``u_ingress`` in capture mode.

Sign-off
--------

Each line is one ``signoff run`` with ``--only`` and its own ``--out`` under
``build/signoff/``. No full sign-off was run.

=====================  ==================================  ==================
Level and folder       Checks                              Result
=====================  ==================================  ==================
partition,             design                              pass
``spare-part-design``
partition,             placement, routing, electrical      pass
``spare-part-layout``  (clocks and constrained unjudged,
                       see below)
partition,             lvs, equiv, slack                   pass
``spare-part-checks``  clocks                              not judged
top,                   slack                               pass
``spare-top-slack``
top,                   design, placement, lvs, equiv       pass
``spare-top-checks``
=====================  ==================================  ==================

The run in ``spare-part-layout`` was stopped by a time limit of 40 minutes
set on the command, while the constrained check's audit session was still
running, so it gave no verdict on clocks and constrained. Its timing
sessions had finished. The run in ``spare-part-checks`` was stopped by hand
after 33 minutes, once lvs, equiv and slack had passed, while the clocks
check still had audit sessions of about 20 minutes a mode to go. Clocks and
constrained were therefore not judged at the partition, nor at the top. The
top's routing and electrical checks and drc at both levels were not run.

Sign-off's slack, with its own extraction (ps):

===============================  ==============  ==============
Figure                           without spares  with spares
===============================  ==============  ==============
partition setup at SS            +32.7           +24.9
partition hold at FF             +4.1            +8.2
top setup at SS                  +21.4           +9.8
top hold at FF                   +0.16           +3.6
===============================  ==============  ==============

The figures without spares are those of runs part-r04 and top-r05, whose
route-report figures the build of db409ce reproduced.

Other checks
------------

================================  ======  ===============================
Check                             Result  Where
================================  ======  ===============================
``make check-floorplan``          pass    placed partition
``make top-check-floorplan``      pass    placed top
``make scan-shift``               pass    40 chains, 0 errors
``make equiv-partition``          pass    2,039 of 2,039 points
``make equiv-top``                pass    4,860 of 4,860 points
``make spare-list``               pass    both levels
``make spare-list-bad``           pass    both cases fail as they must
================================  ======  ===============================

Partition budgets
=================

The partition ``ecr_partition`` is hardened once and placed four times in the
top. Every functional port of the partition is registered inside it, and the
other end of the path is registered in the top, so a port path crosses the
boundary between two registers and each side owns a share of one core cycle.
Clock, reset, test and scan ports pass between block and partition pins through
buffers only. This page sets those shares, which the partition's sign-off
configuration holds as its port limits and its constraints apply in every mode.

Partition port budgets
----------------------

A budget is the part of the clock period that the outside of the partition may
use. You set it in the constraints as the port's maximum delay, counted from the
mean clock arrival at the partition's registers, and the partition must close
its own part of the path in the rest of the cycle, less uncertainty and setup.
The minimum delay is 0 in every case. The top's launching register, buffers and
wire supply the hold margin, and the partition's port registers are timed for
hold against that mean arrival.

========================================  =========  =======  ========  ==============
Ports                                     Direction  Modes    Outside   Outside (ps)
========================================  =========  =======  ========  ==============
``act_in``                                in         func,    50%       370.4
                                                     capture
``act_out``                               out        func,    50%       370.4
                                                     capture
``sc_*``, ``fb_*``, ``gd_grant``,         in         func,    50%       370.4
``cfg_*``                                            capture
``cd_*``, ``gd_valid``, ``gd_expert``,    out        func,    50%       370.4
``gd_list``, ``st_*``                                capture
``rst_n``                                 in         all      35%       259.2 (core),
                                                                        3,500 (shift)
``scan_en``                               in         func     35%       259.2
``scan_in``, ``scan_out``                 in, out    shift    45%       4,500
every other port and mode                 in, out    all      40%       296.3 (core),
                                                                        4,000 (shift)
========================================  =========  =======  ========  ==============

The shares follow from where the registers stand on either side.

* Activation bus. Each partition registers the bus once, in a column at
  mid-width, and the next partition registers it again at its own mid-width,
  so a bit travels 77 um to the east edge, crosses a 10 um channel and travels
  77 um to the next column. The two halves are alike, so each side takes 50%.
  At the block's edges the top's own edge columns stand next to partitions 0
  and 3, which leaves the top more time than it needs.
* South ports. The top keeps each partition's port registers in the strip
  under that partition, at most about 60 um from its pins. The partition's
  port registers are placed by timing between their pins and the logic that
  they serve. Both sides are a clock-to-output, a buffered wire and a setup,
  so each takes 50%.
* Reset and scan enable. Both reach every one of the partition's 12,849
  registers, through a buffer tree that spans the whole partition. The top's
  side is one register (the core reset synchronizer) or one port, and a
  buffered wire of up to about 300 um along the strip, so the partition keeps
  65% of the cycle. ``scan_en`` is timed on ``core_clk`` in the functional mode
  only, where it is left free so that every scan hop is timed and repaired for
  hold, and it is held by case analysis in shift and capture.
* Scan ports. The block's own scan ports give 40% of the shift period to the
  outside of the block, and the top's buffers and wires between its ports and
  a partition's pins take well under 5% of 10 ns, so the partition's scan ports
  leave 45% outside.
* Other ports. A functional port in shift mode, and a scan port in the
  functional and capture modes, carries no test or functional data that must
  be captured there, and takes the default of 40%.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF,
as for a neighbouring block.

Slack at placement
------------------

The placed partition (run part-p09 in the run table, slow corner, ideal
clocks, 5% derates and the uncertainties of the specification) meets every
budget with room to spare. These are the worst slacks of the paths through
each group of ports.

=====================================  ==============
Ports                                  Worst slack
=====================================  ==============
``act_in``                             127.6 ps
``act_out``                            35.7 ps
``sc_*``                               163.6 ps
``fb_*``                               236.9 ps
``gd_grant``                           243.8 ps
``cfg_*``                              134.8 ps
``cd_*``                               103.7 ps
``gd_valid``, ``gd_expert``,           159.7 ps
``gd_list``
``st_*``                               92.5 ps
``rst_n``                              73.2 ps
``scan_en``                            40.5 ps
``scan_in`` (functional mode)          290.5 ps
``scan_out`` (functional mode)         192.4 ps
=====================================  ==============

The figures move by some tens of picoseconds from one placement to the next
(``act_out`` had 64.1 ps in run part-p08). They rest on estimated wires and
ideal clocks. After the clock tree the budgets count from the tree's mean
arrival, so the port registers' own skew against that mean comes out of the
partition's share. In the routed partition of run part-r04 every budget is met
in sign-off, and the port registers lie within 18.6 ps of the mean at SS.

part-p07: buffers on the scan inputs
====================================

A hold check of part-p06 at the fast corner, with ideal clocks, found seven of
the eight ``scan_in`` ports wired straight to the first scan input of their
chain::

  scan_in[4] (in)                                        1.1
  u_gather_staging.feedback_slot[6]$_DFF_P_/SI           1.3
  slack (VIOLATED)                                     -10.3

The flow puts a buffer on every port that is read, before global placement.
The scan inputs are read only once the chains are stitched, after it, so they
got none. A port that switches needs a buffer for sign-off's electrical check,
and the bare wire also left the first hop of each chain with no delay. The
stitch now starts every chain on a ``BUFx2_ASAP7_75t_R`` by its ``scan_in``
pin, as it already ended every chain on one before ``scan_out``.

=========================================  =========  =========
Figure                                     part-p06   part-p07
=========================================  =========  =========
Worst setup slack at SS (ps)               30.9       32.8
Worst hold slack, ideal clocks (ps)        -8.2       17.1
Top-k loop slack (ps)                      49.7       61.1
Worst port-group slack (ps)                63.2       53.1
Utilization (cells, taps, SRAMs)           59.8%      59.8%
SLVT cells                                 7.0%       7.0%
SRAM inputs short of hold, clock on time   0          0
Gcell edges over capacity, trial routing   0          0
=========================================  =========  =========

With the scan inputs buffered, no scan hop misses hold at the fast corner
before the clock tree. The worst port group is ``scan_en`` in the functional
mode, at 53.1 ps. The views for the top and the early sign-off run come from
this placement.

Not checked
-----------

Hold across the real clock tree, at FF in shift mode, is left to the tree and
routing stages.

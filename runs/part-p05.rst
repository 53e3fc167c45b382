part-p05: pin order by interface
================================

The pin order recorded for the hand-off showed the south pins of each group
sorted by bit before port, so the gather lists and the gather-dump expert bits
were interleaved (``gd_expert[0] gd_list[0] gd_expert[1] gd_list[1]``), and the
control group mixed the configuration bits among the scan ports. The pin
script sorted by bit last instead of first. It now keeps each port's bits
together, in the group order west to east: gather dump, keep feedback, scan
pairs (``scan_in[i]`` beside ``scan_out[i]``), clocks, reset, test and
configuration, candidates, score write. The activation bus did not change.

Results
-------

=========================================  =========  =========
Figure                                     part-p04   part-p05
=========================================  =========  =========
Worst setup slack at SS (ps)               41.1       30.9
Top-k loop slack (ps)                      61.8       49.7
Worst port-group slack (ps)                86.2       63.2
Cells after placement                      61,193     60,943
Utilization (cells, taps, SRAMs)           59.9%      59.8%
SLVT cells                                 8.3%       7.0%
Gcell edges over capacity, trial routing   2          0
SRAM inputs short of hold, clock on time   0          0
=========================================  =========  =========

Before repair the worst path was ``u_bank_bist.fail`` at -39.8 ps::

  place_repair: worst setup slack before repair -39.8 ps
  place_repair: worst setup slack after repair 27.1 ps

Detailed placement then gave 30.9 ps. The path and the loop both moved with
the new draw of the placement, by about as much as between part-p03 and
part-p04. The worst port group is now ``scan_en`` in the functional mode
(63.2 ps), whose tree reaches every register.

Drop estimate
-------------

A static drop estimate on this placement, at the typical corner with every
M6 strap as a source and a flat activity of 0.2, gave 80 mW in all. The
SRAMs take 31 mW by their Liberty::

  Average IR drop  : 5.76e-04 V
  Worstcase IR drop: 1.22e-01 V

The median pin sees 0.66 mV and the 99th percentile 2.19 mV, against the
partition's limit of 0.4% (2.8 mV at 0.7 V). The worst pins, up to 122 mV, sit
within 10 um of the root clock mux and of the score bank's clock gate, which
drive 5,500 and 1,100 clock pins alone before the tree is built. Elsewhere the
worst is 19.6 mV next to the bank's clock gate. The estimate says little until
the clock tree spreads that load and the workload gives the activity. Among
the next worst pins (about 3 mV) are cells at the ends of the rows that stop
against the halo of the east SRAM group, where the rails run on past the last
M5 strap. If the workload's figure comes near the limit, a denser M5 pitch is
the first thing to try.

Not checked
-----------

Hold and clock skew wait for the clock tree. The drop limit is judged on the
routed partition at the workload's power.

phases-r01: the four shift phases balanced at the flops
=======================================================

In release 1.0 the shift phases met their spacing only between means. The
specification asks for adjacent phases 2.5 ns apart at the flops, within
250 ps. At SS the spacings of the phase means were 2,277 / 2,530 / 2,652 /
2,541 ps (0-1, 1-2, 2-3, 3-0), and from the latest flop of phase 0 to the
earliest of phase 1 only 2,242 ps. Flat timing then judged the means alone.

Cause
-----

Phase 0 clocks the top's registers through the core clock mux and its tree,
and partition 0 through its ``shift_clk`` pin. The shift-mode step after the
tree matches the two at FF with delay buffers at the mux's phase 0 input, so
phase 0 reaches its flops about as late as the top's core tree does. Phases
1 to 3 only run from the divider to their partitions' pins on repeaters, so
their flops came early. Latency of each phase's flops, the mean of the
rising arrivals after the phase's edge, from flat timing on sign-off's
parasitics of release 1.0 (runs top-r05 and part-r04):

=====  ==========  ==========
Phase  SS (ps)     FF (ps)
=====  ==========  ==========
0      716.7       407.5
1      493.7       287.0
2      524.0       305.6
3      676.1       398.6
=====  ==========  ==========

Phase 1 was 223 ps early at SS and 121 ps at FF, phase 2 193 and 102, phase
3 41 and 9.

Fix
---

Phase 0's path is long wires and the tree, while the missing delay of the
other phases had to come from cells. A routed repair step now notes the four
``shift_clk`` pin arrivals at SS in a session of that corner, then at FF puts
BUFx4f cells in front of the pins of partitions 1 to 3, one at a time. Each
buffer added about 11 ps at FF and 1.95 times that at SS in the first trial
(phase 1: 13 buffers, +147.1 ps at FF, +287.6 ps at SS), so the step keeps
adding while that lowers the larger of the two corners' misses against
partition 0's pin. The tree-stage match of phase 0 is unchanged, and no
functional clock passes these buffers.

Flat timing now also judges the worst flop pair of each adjacent phase pair
against 2,250 to 2,750 ps, and fails on release 1.0's 2,242 ps
(``make flat-timing-bad``, case flop-spacing).

After
-----

The layouts of commit 6daf21e (runs part-r05 and top-r06), from the step's
log::

  eco: partition 0 pin at 226.7 ps after its edge at FF, 391.7 at SS
  eco: shift_clk1 10 delay buffers, pin 14.0 ps early at FF and about -11.4 at SS
  eco: shift_clk2 9 delay buffers, pin 13.1 ps early at FF and about -11.0 at SS
  eco: shift_clk3 1 delay buffers, pin 12.4 ps early at FF and about 9.9 at SS

Flat timing of those layouts (``make flat-timing FLAT_INPUTS=routed``, whose
parasitics equal sign-off's):

=====  ==========  ==========  =========  =========
Phase  SS (ps)     FF (ps)     SS skew    FF skew
=====  ==========  ==========  =========  =========
0      690.1       393.2       34.9       51.3
1      703.2       391.5       31.2       24.8
2      701.8       392.7       31.2       24.8
3      671.7       388.8       31.2       24.8
=====  ==========  ==========  =========  =========

=========================  ======================  ======================
Spacing (ps)               SS, means / flops       FF, means / flops
=========================  ======================  ======================
0 to 1                     2,513 / 2,483-2,549     2,498 / 2,464-2,540
1 to 2                     2,499 / 2,467-2,530     2,501 / 2,476-2,526
2 to 3                     2,470 / 2,439-2,501     2,496 / 2,471-2,521
3 to the next 0            2,518 / 2,482-2,548     2,505 / 2,463-2,539
=========================  ======================  ======================

Every phase's mean lies within 19 ps of phase 0's at SS and 5 ps at FF, and
every flop pair within 62 ps of 2.5 ns. Shift hold stays met (route report:
+7.5 ps FF, +21.4 ps SS). Phase 0's spread at FF rose from 40.6 to 51.3 ps,
because partition 0's flops now arrive 24 ps after the top's at FF (403.0
against 378.9 ps, and 685.3 against 697.1 ps at SS); the limit is 120 ps.

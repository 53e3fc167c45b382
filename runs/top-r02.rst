top-r02: the top's clock tree and repairs rebuilt
=================================================

top-r01 routed clean but missed setup at SS by 120.7 ps on port paths, shift
hold by 478 ps at the partitions' scan inputs, and held 12.3% of its cell area
in hold cells. This run rebuilds the top's stages from the clock tree on, on
the views of part-r03. Its layout is that of commit d7ff005 with the
constraints of d2d1b85; its first full sign-off run and the changes it called
for are at the end, and top-r03 is the layout that followed.

Causes and fixes
----------------

Scan inputs. The capture-mode setup check and the shift-mode hold check
of the partitions' scan inputs could not both be met. In functional and
capture mode scan_en is held at 0, so the scan inputs now take no path there;
the proof is the equivalence of each placed netlist with scan_en at 0, where
the RTL's scan_in drives nothing. Shift mode then pads them freely.

Phantom hold. Two-corner repair of shift mode, whose phases are generated
clocks, took the slow corner's latency up to the divider at the fast corner
too, and padded paths that met hold by 100 to 170 ps once routed (one
partition output carried five HB cells and 172 ps of hold slack at FF).
Shift mode is now repaired one corner a session, on scan paths and partition
pins only. The estimate on global routes put the top's registers 150 ps later
at SS than placement and extraction did, against 55 ps at the partition clock
pins, and its hold repair added 9,947 cells; the flow now repairs nothing on
global routes. Hold is repaired on the routed database instead, on extracted
wires, with plain buffers: at SS an HB cell keeps about 3.5 times its FF delay
and a buffer about 2.6 times, and the port paths that need hold delay at FF
are the ones short of setup at SS.

Tree length. The tree builder waited for the partitions' insertion delay and
hung the registers at about 690 ps at SS. The partitions' core_clk pins now
come off the tree before it is built and get a branch of BUFx12f from the
port, and the registers' mean arrival fell to 603 ps at SS.

Phase 0. Partition 0 and the top's registers share phase 0 in shift mode. The
route to partition 0 is long and its wires keep about 77% of their SS delay at
FF, against 44% for the trees, so a match at SS left partition 0 over 100 ps
late at FF. The phases now get a buffer every 40 um, and a shift-mode stage
matches partition 0 to the registers at FF with three delay buffers in front
of the core clock mux's phase input.

Iterations, each judged by ``make top-route-report`` (one corner and mode a
session):

==================================================  ==========  ==========  ========
Change                                              Setup SS    Shift hold  Hold
                                                    func (ps)   FF (ps)     cells
==================================================  ==========  ==========  ========
top-r01                                             -120.7      -477.8      12.3%
no repair on global routes, routed-database repair  -88.2       -45.9       9.9%
hold left to the routed database, shift repair on   -183.6      9.9         9.8%
every end at FF
shift repair on scan paths only, direct partition   -11.8       -40.7       8.8%
clock branches
phase routes buffered every 40 um, matched at SS    -24.0       -50.6       9.2%
the same, matched at FF                             -25.2       -12.1       10.0%
partition pins in the shift repair, setup margin    -20.3       -2.7        10.6%
input-port paths in the shift repair, setup at SS   -162.6      6.9         12.0%
alone                
input-port paths left out again (of record)         1.5         -3.1        10.6%
==================================================  ==========  ==========  ========

Results
-------

Figures from ``make top-route-report`` and ``make routed-check`` on the
routed top:

==========================================  ================  ================
Figure                                      top-r01           top-r02
==========================================  ================  ================
Setup WNS, func / capture at SS (ps)        -120.7 / -120.7   1.5 / 1.5
Setup WNS, func / capture at FF (ps)        102.7 / 100.2     152.4 / 151.4
Setup WNS, shift at SS / FF (ps)            76.5 / 407.3      46.0 / 396.5
Hold WNS, func / capture at SS (ps)         11.3 / 11.3       15.3 / 15.3
Hold WNS, func / capture at FF (ps)         1.7 / 1.7         7.6 / 6.6
Hold WNS, shift at SS / FF (ps)             -477.8 / -286.7   -5.2 / -3.1
Register clock latency, mean SS / FF (ps)   671.3 / 359.7     603.4 / 318.1
Port registers from the mean, SS (ps)       -33.9 to +12.7    -7.3 to +33.2
Partition clock pins at SS (ps)             306.0 to 322.6    253.1 to 273.0
SRAM clocks ahead at SS (ps)                31 to 45          33 to 45
Hold cells, top (share of its cell area)    12.34%            10.61%
Hold cells, whole block                                       3.50%
SLVT cells, top / block                     14.8%             9.1% / 7.2%
Cells (without taps and fill)               55,597            48,976
Cell area (um2)                             7,199.3           6,854.4
Utilization (cells, taps, macros)           79.1%             78.9%
Detailed route violations                   0                 0
==========================================  ================  ================

Of the top's 727.1 um2 of hold cells, 420.7 sit on port paths, 172.2 on
partition pins, 44.8 on scan hops, 1.4 on SRAM inputs and 87.9 elsewhere.

What stays open
---------------

Shift-mode hold misses by up to 3.1 ps at FF and 5.2 ps at SS, on paths from
``gl_tready``, ``cw_tready`` and ``ing_data`` into the top's registers. In
shift mode the top's tree runs through the core mux's phase input and three
delay buffers that match partition 0, so it is longer than in capture mode,
and the input ports' derate gap grows with it. The same paths meet hold in
capture mode with 2 ps of margin and have under 2 ps of setup slack at SS;
padding them for shift mode cost 160 ps of capture setup (the eighth row
above). Moving partition 0 earlier instead would need its phase route faster
by about 36 ps at FF.

Flat timing (``make flat-timing FLAT_INPUTS=routed``) passes: register and
cross-boundary paths meet setup and hold in every mode, phase 0 spreads over
69.3 ps at SS and 65.3 ps at FF, and the phase spacings lie between 2344 and
2666 ps.

First full sign-off run
-----------------------

``signoff run signoff/ecr_router.toml`` on this layout failed five checks and
was stopped in the drc check:

* crossings: the 32 scan inputs into the partitions, which now carry a false
  path outside shift mode, counted as asynchronous with no entry. They are
  listed as static crossings.
* electrical: 138 pins over the slew limit at SS on ``scan_en`` and
  ``test_mode`` (0.83 ns against 0.32), which case analysis holds in every
  mode, so no repair had touched them.
* slack: setup at SS in capture mode -2.0 ps on 12 ``gl_tready`` ends. Shift
  hold passed there, although the project's report read -5.2 ps.
* ir: 2.10% on VDD and 2.09% on VSS at the outer partitions, against 2.0%.
* mutants: 23 of 30, because the proofs that set aside equivalent mutants
  were killed for want of memory while a layout build and a drop check ran
  beside the sign-off run.

The next layout (top-r03) buffers the test nets and widens M8 and M9.

part-r03: the partition signed off
==================================

The partition of part-r02 was taken through the whole sign-off run, which
failed on two items, and was then mended in three steps. The third full run
passes every check.

What the first full runs found
------------------------------

The netlist that sign-off writes from the routed DEF held instances and
wires of one name (the tie cells of the constant outputs, and the SRAM clock
roots and taps), which its netlist reader refuses::

  ERROR rtl  ... ERROR: Cannot add cell `\sram_clock_east_0' because a signal
  with the same name was already created

The layout scripts now name those nets apart from their cells, and the routed
DEF was otherwise unchanged.

The gate simulation of test=shift on the final partition netlist tripped an
assertion of the top's merge unit from every start. The partitions' chains
load test patterns, so their candidate streams need not agree in test mode;
the merge's checks now hold in functional mode only (``test_mode`` low).

The drop check failed on VSS at the SRAM clock taps::

  FAIL  ir  1 of 2 items passed
        fail drop/VSS: 0.56329 % (at most 0.4), 3.94 mV at sram_clock_west_1 (40.338, 230.58)

Only 17 of 153,704 pins lay above 2.8 mV, all of them the eight BUFx12f taps
and the row ends beside them, at the ends of the rows next to the SRAMs' upper
corners, where the rail is far from a strap. A BUFx4f in the same place still
read 3.49 mV. The taps now stand 5 um into the rows and 3 um below the SRAM
pin, and the drop is 1.69 mV (0.24%).

Results
-------

``signoff run signoff/ecr_partition.toml`` on the routed partition of commit
1435569::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS ecr_partition: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

The run took 30 minutes at 8 threads. Its figures are in runs/signoff.csv.

==========================================  ===========  ===========
Figure                                      part-r02     part-r03
==========================================  ===========  ===========
Setup slack at SS, func and capture (ps)    28.7         29.9
Hold slack at FF, every mode (ps)           7.0          8.1
Clock slew at the registers, TT (ps)        31.0         31.1
Port registers from the mean (ps)           9.1          8.4
SRAM clocks ahead at SS / FF (ps)           59-68/21-27  38-47/14-19
Static drop, functional workload            not run      0.24% (1.69 mV)
Power, functional workload (mW)             not run      54.5
Hold cells, share of cell area              2.23%        2.26%
Utilization                                 60.6%        60.6%
SLVT share of cells                         6.1%         6.6%
Line and branch coverage                                 99.1% / 98.4%
Mutants caught, all / control                            90% / 80%
==========================================  ===========  ===========

The variant with the shift workload (``-D variant=-shift -D power_mode=shift
-D workload=test=shift --only power,ir``) is recorded in runs/signoff.csv
under ``ecr_partition-shift``.

Not checked
-----------

The SRAM paths rest on the kit's typical-only SRAM views, so their slack is
an estimate. The kit has no LVS deck and no antenna rules: sign-off traced
the GDS's metal and vias to the cells' pins and extracted no device.

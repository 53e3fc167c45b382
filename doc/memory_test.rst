Memory test on the final netlists
=================================

The block tests its 42 SRAMs with a March C- test that you start through the
control ring (interface specification, sections "Control ring" and "Memory
test"). Each partition tests its eight score-bank SRAMs, and the top tests its
ten. The five tests run side by side over the same 2,560 core cycles, about
1.9 us at 1.35 GHz. A testbench runs the test on the final netlists of the
routed layouts, beside the shift simulation of the same netlists.

=========  ==================================================  ===============  ============  =====
Level      SRAM instances                                      Model            Words x bits  Count
=========  ==================================================  ===============  ============  =====
partition  ``u_score_bank.g_ram[0..7].u_sram.u_ram``           fakeram_256x128  256 x 128     8 x 4
top        ``u_combine_store.g_ram[0..3].u_weight_ram.u_ram``  fakeram_256x64   256 x 64      4
top        ``u_combine_store.g_ram[0..3].u_meta_ram.u_ram``    fakeram7_256x32  256 x 32      4
top        ``u_gather_store.g_ram[0..1].u_list_ram.u_ram``     fakeram7_64x256  64 x 256      2
=========  ==================================================  ===============  ============  =====

Every word is written five times and read five times. The top walks 256
addresses for all ten of its SRAMs, so the two list SRAMs see only the first 64
steps of each element and are compared on those steps alone.

The memory test bench
---------------------

``tests/bist/ecr_router_bist_tb.sv`` runs the whole block, the top's routed
netlist with each of ``u_part0`` to ``u_part3`` as the partition's routed
netlist. It uses the kit's cell models and the SRAM models of ``tb/sram/``, with
no timing. ``core_clk`` has a period of 741 ps and ``ring_clk`` one of 5 ns, with
``test_mode`` and ``scan_en`` low.

The bench resets both domains and reads the ring, which must hold its reset
words with STATUS ``0x0000``. It then shifts in the reset configuration with
BIST_START set in CONTROL, applies it, and reads STATUS every four ring cycles
until BIST_DONE is set. Eight ring cycles later it reads STATUS once more, after
every bit has crossed the synchronizers.

A monitor is bound into every instance of the four SRAM models. It counts the
edges of the SRAM clock with the chip enable high, from the apply to the final
STATUS read, and notes which words were written and which were read.

==========================  ======================================================================
Check                       Rule
==========================  ======================================================================
Ring                        Words 0 to 6 read back as written on every read, and STATUS is
                            ``0x0000`` after reset.
Result                      The final STATUS is exactly ``0x0001`` (BIST_DONE alone). BIST_BUSY
                            was read at least once while polling, and BIST_DONE is read within
                            200 polls.
Coverage                    Exactly 42 SRAM models are found, 8 in each partition and 10 in the
                            top. Every word of each was written and read by the test.
Clean accesses              No clock edge in the test had an unknown chip enable, write enable
                            or address.
Ingress                     ``ing_ready`` is low on every core edge from the first SRAM access
                            to the last, and high after the test.
No injected fault           No SRAM model took a ``+sram_fault`` plusarg.
==========================  ======================================================================

The bench prints one line per SRAM with its counts and ends with
``ecr_router_bist_tb: PASS`` or ``ecr_router_bist_tb: FAIL (N errors)``.

Running it
----------

The make targets are defined in ``tests/bist/bist.mk``:

======================  ===========================================================================
Target                  What it runs
======================  ===========================================================================
``memory-test``         ``tests/bist/run.sh good``, the memory test on the final netlists
``memory-test-bad``     ``tests/bist/run.sh bad``, which passes only when every bad input fails
``scan-shift-final``    ``tests/bist/shift_final.sh``, the shift benches of ``tests/scan/`` on the
                        final netlists with their bad inputs
======================  ===========================================================================

The scripts need the simulator command in ``SIM_RUN`` and the layout tool's
batch command in ``PNR_RUN``, both from the tools include (see
`tools/README.rst <../tools/README.rst>`_). They write the netlists from the
databases into ``build/finalsim/``, leaving out taps, fill and decaps, and keep
a netlist only while the database it came from is unchanged. All output stays
in ``build/finalsim/``. Each script ends with a line ``N passed, M failed`` and
exits non-zero on any failure, a crash, a time-out or a missing input. You can give ``run.sh good`` extra plusargs, such
as ``+sram_fault=NAME``, after the mode.

=======================  ==================================================================
Variable                 Default
=======================  ==================================================================
``PARTITION_DATABASE``   ``build/ecr_partition/orfs/results/asap7/ecr_partition/base/6_final.odb``
``TOP_DATABASE``         ``build/ecr_router/orfs/results/asap7/ecr_router/base/6_final.odb``
``PARTITION_LISTING``    ``build/ecr_partition/scan_chains.txt`` (shift only)
``TOP_LISTING``          ``build/ecr_router/scan_chains.txt`` (shift only)
``PARTITION_NETLIST``    written from ``PARTITION_DATABASE``
``TOP_NETLIST``          written from ``TOP_DATABASE``
``SIM_THREADS``          4
=======================  ==================================================================

The two scripts share the netlists, so run them one after the other.

Bad inputs
~~~~~~~~~~

``memory-test-bad`` runs the bench on two broken inputs. Each must fail with
the message it causes.

=========  =============================================================  ======================================
Case       Input                                                          Must fail with
=========  =============================================================  ======================================
fault      ``+sram_fault=u_part2.u_score_bank.g_ram[5]``, which holds     STATUS ``0x0043``, that is BIST_FAIL
           read bit 0 of that one SRAM at 0                               and partition 2 alone, and exactly one
                                                                          SRAM with the fault
write      a copy of the top's netlist with ``we_in`` of                  ``0 of 64 words written`` for that
           ``u_gather_store.g_ram[1].u_list_ram.u_ram`` tied to 0         SRAM
=========  =============================================================  ======================================

The fault names the SRAM by the path that the simulator prints for it, where
the escaped instance names of the netlist appear without their backslash. Check
a new simulator's ``sram`` lines before you use the plusarg with it.

Shift on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``shift_final.sh`` runs the two benches of ``tests/scan/`` unchanged, with its
own output folder ``build/finalsim/shift/``. The checks are those of *Scan
chains and shift simulation*. The listings must belong to the same layouts as the databases. The bad
inputs are these:

==========  ========================================================  ==========================
Case        Input                                                     Must fail on
==========  ========================================================  ==========================
listing     top chain 37 listed one cell short                        chain 37
cut         cell 101 of partition chain 5 fed from the input of       chain 5
            cell 100
select      the partition's clock mux selected by ``test_mode``       the capture edge count
            alone
cross       scan inputs of cell 500 of top chains 33 and 34 swapped   chains 33 and 34
phase       ``shift_clk`` of ``u_part1`` and ``u_part2`` swapped in   the phase check, chains 8
            the block                                                 to 23
==========  ========================================================  ==========================

Results
-------

The runs below used the default databases, the routed partition of run
part-r04 and the routed top of run top-r05, with the listings that the layout
flow wrote beside them. The figures were the same on the layouts of part-r03
and top-r04, and on those of part-r05 and top-r06 (release 1.1, with spare
cells), where ``make memory-test memory-test-bad`` ran in the clone of run
release-r02. On release 1.2's patched top, ``make eco-memory-test
eco-memory-test-bad`` runs the patched copy of this bench, which expects the
new STATUS fields, and gave the same figures with STATUS ``0x1001`` (runs
eco-r02 and eco-r03).

The memory test passes. BIST_DONE was read 2,676 core cycles after the apply,
and the final STATUS was ``0x0001``. The SRAMs were accessed on 2,560
consecutive core cycles (269 to 2,828).

=========================  =====  ======  =====  =============  ==========
SRAMs                      Count  Writes  Reads  Words written  Words read
=========================  =====  ======  =====  =============  ==========
score bank, per partition  8      1,280   1,280  256 of 256     256 of 256
weight                     4      1,280   1,280  256 of 256     256 of 256
meta                       4      1,280   1,280  256 of 256     256 of 256
list                       2      320     320    64 of 64       64 of 64
=========================  =====  ======  =====  =============  ==========

Both bad inputs fail as they must. With the fault, STATUS reads ``0x0043``.
With the write enable tied off, the SRAM reads unknown data, so STATUS reads
``0x0X0X`` (BIST_FAIL and the top's fail bit unknown), and the coverage check
reports the SRAM as never written.

Both shift benches pass on the final netlists, with every chain's length and
polarity as listed, and all five bad inputs fail as they must.

===========  ======  ==================  ============  ======
Bench        Chains  Test clock pulses   Bits checked  Errors
===========  ======  ==================  ============  ======
partition    8       8,293 (shift_clk)   27,781        0
block        40      33,166              151,250       0
===========  ======  ==================  ============  ======

Each run compiles and simulates in seconds with four threads.

==================  ========  ===========
Run                 Run time  Peak memory
==================  ========  ===========
memory test, block  3 s       0.9 GB
shift, partition    2 s       0.4 GB
shift, block        8 s       1.0 GB
==================  ========  ===========

Writing a netlist from its database takes under a second. The three targets
together take about a minute with four simulation threads.

What it does not cover
----------------------

* Timing. The netlists run without delays, so the SRAMs' setup and hold and the
  clock tree's skew are left to static timing.
* Faults other than a stuck read bit and a missing write. Address decoder and
  coupling faults are not modelled in ``tb/sram/``.
* Aliased steps of the list SRAMs. Their six address bits take the top's steps
  64 to 255 back onto words already tested, and those steps are not compared.
* A memory test requested in mid-batch, a second test and a core reset during
  the test. The system testbench covers these on the RTL.

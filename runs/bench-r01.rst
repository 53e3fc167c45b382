bench-r01: the strengthened testbench under sign-off's function checks
======================================================================

Release-r01 left seven mutants alive in the partition's draw. Each was read
against the RTL and tried by hand in a copy of the design, with the mutant
check's start state and runs. Five change nothing that a port can show (rows
in *Verification of the expert-choice router*, "Surviving mutants"). Two can
be seen and no run caught them:

==========================================  ===========================================================
Survivor                                    Cause and new check
==========================================  ===========================================================
16: entry i of expert 3's list read at      At capacities 3, 4, 6, 7, 11, 13 and 14 the wrong entry sets
i xor 8 (``ecr_topk_unit.sv`` line 90)      the threshold. The special run had no batch at those
                                            capacities. It now adds 16 uniform batches at capacities
                                            1 to 16, and the gather-list compare catches every index.
107: ``element == 3'd5`` stuck at 0 in      The last march element reads each word twice, so
the partition's memory test                 ``ing_ready`` and BIST_DONE come about 256 cycles late.
                                            The ring_bist and bist_fail runs now require ``ing_ready``
                                            high again within 2,600 core cycles of the apply (2,574
                                            measured, 2,560 for March C- itself).
==========================================  ===========================================================

Sign-off's function checks on commit 1f02c86, at each level with
``--only lock,design,bench,coverage,mutants,gatesim``:

=========================  =================  =================
Figure                     Partition          Top
=========================  =================  =================
mutants, all               93.3% (was 90%)    90% (unchanged)
mutants, control logic     85% (was 80%)      70% (unchanged)
lines / branches           99.1% / 98.4%      99.2% / 97.4%
bench, gatesim             16 and 24 items    17 and 24 items
=========================  =================  =================

Both runs passed every check they ran (SIGNOFF PARTIAL, as an ``--only`` run
must be). The partition's survivors are now 4, 6, 93, 101 and 102. The top's
draw is the same as in release-r01. The layouts were not touched, so the
release's other checks stand. The partition's mutant check took 224 s at
8 threads, the top's 1,399 s at 4.

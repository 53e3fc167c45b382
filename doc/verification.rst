Verification of the expert-choice router
========================================

The block is tested by one self-checking testbench, ``ecr_router_tb``, that
drives the ports of ``ecr_router`` and compares both output streams with a
reference model. The partitions are tested where they stand, inside the top, and
the bench never looks inside the design. The bench and the model were written
from the interface specification alone.

Reference model
---------------

The model is the package ``ecr_model_pkg`` in ``model/``. It takes the 512 by 64
raw scores of a batch and the raw register fields (capacity, k, active flags)
and returns the 512 combine-weight beats and the 64 gather-list beats. It follows
the specification step by step: clamping, each expert's ranking and selection,
the best four candidates of each partition, the best min(k, 4) of those, slots,
the residual flag and the integer renormalization. It has no pipeline and keeps
no state between batches.

The model is checked on its own against cases worked out by hand, which stand in
``tests/cases/``. Each case file sets the configuration and a few scores, and
lists the expected weights of some tokens and the expected lists of some experts.
The keyword ``strict`` makes every other token residual and every other list
empty.

=====================  ===========================================================
Case                   What it shows
=====================  ===========================================================
``one_token``          weights 4/7, 2/7 and 1/7 of one token, and zero-score ties
``all_zero_k1``        an all-zero batch fills each expert with tokens 0 to 15, k of 0
``all_zero_k3``        the same with k of 3 (weights ``0x3EAA``)
``threshold_ties``     three tokens tied at a threshold, the lowest index wins
``partition_limit``    six candidates in one partition, only four forwarded
``special_values``     negative, -0, NaN, infinity, subnormal, and an inactive expert
``alignment``          exponents 12 apart, a quotient below bit 7
``capacity_zero``      capacity 0 with k of 7, everything residual
``capacity_clamp``     capacity 31 taken as 16, k of 5 taken as 4
=====================  ===========================================================

Testbench
---------

The bench drives ingress as a valid/ready source that holds a beat until it is
taken, reads both AXI4-Stream outputs with a ``tready`` policy that each run
sets, and configures the block through the control ring. The ring clock runs at
5 ns with an offset, so its edges drift against the core clock. Inputs change on
the falling edge of their clock and outputs are sampled on the rising edge.

These checks are made in every run:

* Every combine-weight and gather-list beat, with ``tlast``, equals the model's
  result for the batch, computed at the cycle in which its first beat was taken.
* A beat that is offered and not taken stays unchanged until it is taken.
* ``ing_ready`` is high at every beat from 1 to 1023 of a batch, so ingress pauses
  only at batch boundaries.
* ``act_out`` equals ``act_in`` of exactly six ``core_clk`` cycles before, from
  the seventh cycle on, through resets too.
* ``ing_ready``, ``cw_tvalid`` and ``gl_tvalid`` are low 1 ps after ``core_rst_n``
  falls and at every edge while it is low, and ``ing_ready`` is high again at the
  ninth edge after the release at the latest.
* Every ring access reads back words 0 to 6 as last written, and STATUS is checked
  wherever its value is known.
* Every batch leaves both streams before the run ends.

In shift mode the bench checks, from the moment ``scan_en`` rises, that an
output other than ``scan_out`` changes only on a phase 0 pulse, and that the
``scan_out`` bit of each chain changes only on a pulse of its own phase. Pulses
are counted from the test reset release as the specification counts them, and
none passes while ``test_rst_n`` is low.

A configuration applied within 100 core cycles before a batch starts may or may
not apply to it. For such a batch, and after a reset that meets an apply on its
way to the core, the bench accepts the result of either configuration, provided
that the whole batch matches one of them on both streams.

Runs
----

Each run is selected by a plusarg and ends with ``BENCH PASS`` or
``BENCH FAIL`` and the first error as its last line. Each has its own watchdog
and prints its progress as batches are taken and checked.

=========================  ====================================================================
Run                        What it checks beyond the above
=========================  ====================================================================
``+test=workload``         six back-to-back softmax-like batches, ingress always valid and
                           both streams always ready, at the core period given. Prints
                           ``FIGURE batch_cycles N``, the longest interval between first
                           beats after the second batch, and fails when any interval is over
                           1,100 cycles
``+test=random +seed=N``   six batches with a random configuration each (capacity 0, 1, 16,
                           2 to 15 and above 16, k of 0 to 7, random inactive experts, random
                           upper bits in the ring words), random score kinds with at least
                           one crowded batch, ingress bubbles and random ``tready``
``+test=special``          all-equal (0.5) followed by all-zero, sparse, special BF16 values,
                           ties at the threshold, crowded batches (25 hot tokens, so each has
                           dozens of candidates and exponents up to 18 apart), batches
                           whose strong scores all lie in one partition, and an exponent
                           sweep (two experts in two partitions per token, exponents 0 to 16
                           apart over the whole range, so q takes every leading-one position).
                           Then 16 uniform batches at capacities 1 to 16, so that every
                           entry of a top-k list serves as a threshold
``+test=stall``            both streams stopped: exactly four batches are taken and ingress
                           then holds at the boundary with ``ing_ready`` low. After release
                           every beat is checked. Then each stream is stopped alone
``+test=backpressure``     ``tready`` of each stream changes at random between 0, 10, 50, 90
                           and 100%, with 10% ingress bubbles and a configuration change
``+test=reset_core``       a misframed batch sets FRAME_ERR; core reset 1 ps after an edge in
                           mid-ingress, then in mid-stream, then three times while an apply
                           crosses to the core. The ring keeps its words, the core returns to
                           the reset configuration, FRAME_ERR clears, and beat 0 is taken in
                           the first cycle that ``ing_ready`` is high
``+test=reset_ring``       ring reset in mid-shift, and six times while an apply crosses, at
                           offsets of 0 to 41 core cycles. The ring reads its reset values
                           from the third edge after the release, traffic is undisturbed and
                           the core holds the old or the new configuration, never a mix
``+test=reset_all``        core, ring and test resets together, once in mid-traffic and three
                           times while an apply crosses (offsets of 4 to 32 core cycles)
``+test=ring_bist``        16 continuous shifts read back every word, word 7 included, and
                           word 7 is reloaded by an edge without shift. A change between
                           batches applies from the next batch, and words shifted with
                           ``ring_apply`` high are not applied. CLEAR_FRAME_ERR clears the
                           bit. BIST_START in mid-batch: the batch is finished, the next one
                           waits until both streams have sent every earlier batch, BIST_BUSY
                           and then STATUS ``0x0001`` are read, traffic resumes correctly and
                           BIST_DONE stays. A second BIST_START while idle clears it until
                           the test ends, and ``ing_ready`` is high again within 2,600 core
                           cycles of the apply (March C- takes 2,560). A core reset clears
                           BIST_DONE
``+test=bist_fail``        run with ``+sram_fault=u_part2``, which breaks the SRAMs of
                           partition 2 (see below). A memory test sets BIST_DONE, BIST_FAIL
                           and the partition's fail bit (STATUS ``0x0043``), with
                           ``ing_ready`` low while it runs and high again within 2,600 core
                           cycles of the apply, in both tests of the run. The result
                           stays, a second BIST_START clears it to STATUS ``0x0004`` while
                           the test runs, the second test ends with the same result, and a
                           core reset clears it
``+test=shift``            ``test_mode`` and ``scan_en`` high with ``core_clk`` and
                           ``ring_clk`` stopped low, ``test_clk`` at 2.5 ns, 0011 on every
                           chain, 6,000 shifts per phase with a test reset half way.
                           ``scan_out`` must stay known. The ring shifts random words and
                           ``act_in`` is random on every test clock pulse, so that the
                           top's registers move, and every output must keep to its phase.
                           After one capture pulse the block is reset and runs a crowded
                           batch in capture mode, with the ring on ``core_clk``, then
                           returns to func and runs one more batch
=========================  ====================================================================

Broken SRAMs
~~~~~~~~~~~~

The SRAM models in ``tb/sram/`` take a plusarg that breaks them for a memory
test. With ``+sram_fault=NAME``, every SRAM whose instance path contains NAME
reads data bit 0 as 0. The march test must then fail, and the bench expects the
fail bit of partition n when NAME contains ``u_part<n>``, and the top's fail bit
(bit 8) otherwise. Because a stuck bit also corrupts the scores and weights that
pass through the SRAM, the run carries no traffic. The netlist simulations use
the same models, so the fault acts there in the same way.

Running the bench
-----------------

You run the model cases and every run with::

    tests/bench/run.sh

The script builds the model check and the bench with Verilator
(``--binary --timing``) under ``build/bench/``, runs each model case and each
run with random initial values, prints one line for each, and ends with
``N passed, M failed``. It exits with 1 when anything failed. The log of every
run stands beside the binary. To repeat a run, pass the same plusargs to
``build/bench/obj/Vecr_router_tb`` and add ``+period_ns=0.7407``.

The sign-off configuration lists the same runs as plusargs entries. The bench
takes ``+period_ns`` for the core clock and uses fixed periods of 5 ns for the
ring clock and 2.5 ns for the test clock.

Surviving mutants
-----------------

With its default draw, the top's sign-off mutant check catches 27 of the 30
mutants drawn over all modules and 14 of the 20 drawn in control logic (90% and
70%, runs top-r05 and bench-r01). The partition's catches 93.3% and 85% (run
bench-r01). The survivors change nothing that a port can show, for the reasons
below.

==========================================  ================================================
Mutant                                      Reason
==========================================  ================================================
``u_merge``: high parts of slots 0 and 2    A partition sends its candidates highest first,
of one partition always compare equal       so slot 2 never has the larger high part that
                                            the wrong order would need.
``u_renorm``: fraction bit 6 forced to 1    Slot 0 holds the largest aligned value, so its
for slot 0 with the leading one at bit 8    quotient is at least 16,384 and its leading
                                            one lies at bit 14 or above.
Clock gate of combine-store buffer 1        The extra edges meet the SRAMs with their chip
always enabled                              enable low, and read data is taken in the cycle
                                            after each read, before such an edge.
Top-k unit: stale shifts and inserts        Every pass 1 starts by clearing the lists and
(three draws), no clear in the score        reads one row every cycle, so a stale update
update, reset left out of the clock gate    lands only in entries that are empty and are
                                            rewritten before they are read.
Memory test: BIST_DONE one cycle early      The fail bits still rise first, and each bit
                                            crosses to the ring through its own
                                            synchronizer, so no ring edge can see the
                                            difference.
Top-k clear left out of the reset           The partition reset lasts at least two edges
                                            and clears the sources of the clear on the
                                            first. The one stale clear acts on the second
                                            edge, where the top-k units are in reset anyway.
Bank march test: done set on reset, start   The top looks at the partitions' done bits only
                                            after its own march has ended, and by then
                                            every partition has finished.
Gather staging: lists shift in reset        Dumping is cleared on the first reset edge, and
                                            the second edge, which the partition reset
                                            always has, clears the lists anyway.
Score bank buffer 1: address bit inverted   Every write and read of the buffer takes the
                                            same inversion, so only the row order in the
                                            SRAMs changes.
Score bank: write lane stuck at 0           It raises a lane-0 SRAM's write enable only
                                            while that SRAM's chip enable is low, and the
                                            SRAM ignores it then.
==========================================  ================================================

Choices where the specification is open
---------------------------------------

* ``ring_dout`` is taken to be word 0 itself, so word i is read after i shift
  edges. When a readback fails and matches a one-edge lag, the error says so.
* A reset that meets an apply on its way to the core may leave either
  configuration in place (the reset values or the new ones for a core reset).
* With both streams stopped, the block is expected to take exactly four batches
  (two finished and two in the score bank).
* STATUS bits 9 to 15 are expected to read 0 in release 1.1. Release 1.2 gives
  them fields, which the section Release 1.2 status fields describes.
* The specification does not say how the outputs other than ``scan_out`` behave
  in shift mode. Because they all come from registers of the top, which lie on
  chains 32 to 39, they are expected to change only on phase 0 pulses.

Not covered
-----------

* The chains are not stitched in the RTL, where ``scan_out`` is tied low, so the
  chain contents and the inversion are checked only by the project's shift
  simulation on the netlists. In the RTL, phase 0 and the test reset are seen
  through the top's outputs, and phases 1 to 3 are not checked.
* Only a stuck read-data bit is modelled, in one partition, and the top's fail
  bit is seen only at 0 in the sign-off runs.
* The capture pulse after shift is given with no check of the captured values.
* The ring-to-core transfer is swept at a few offsets in each run, with random
  jitter, not at every core cycle in one run.

Release 1.2 status fields
-------------------------

Release 1.2 adds two fields to STATUS. Bit 9, APPLY_BUSY, is 1 from the ring
edge that takes an apply until the ring sees the core's acknowledge of it, and
bits 15 to 12, REVISION, read 1. Bits 11 and 10 stay at 0. The release's bench
is this bench with the changes of ``eco/tb.patch``, which ``make eco-sources``
applies after the RTL patch in its copy of the sources, ``build/eco/src``. You
run the bench there with ``sh build/eco/src/tests/bench/run.sh``, and the unit
benches with ``sh build/eco/src/tests/unit/run.sh`` and ``SIM_RUN`` set to the
simulator command.

Every STATUS that the bench expects now holds REVISION, so an idle block reads
``0x1000`` where release 1.1 read ``0x0000``, and a passed memory test reads
``0x1001``. The runs other than the status run read STATUS at least 12 ring
edges after the last apply, with the core out of reset, and expect APPLY_BUSY
at 0 there.

The benches predict APPLY_BUSY from the ports. A ring edge with ``ring_shift``
low loads bit 9 of word 7 with the request to the core or a waiting apply, as
they stood before the edge, or with ``ring_apply`` on that edge. The edge that
takes an apply therefore loads 1, and a read that begins on the next edge shows
the apply as busy. Without the last term that read shows 0 while the apply is
still on its way, and an apply made after it can be lost. The interface
specification, section "Control ring", rules that out. An apply made after you
have read APPLY_BUSY as 0, with no apply since, is always taken, and its
one-shot bits act once.

The status run
~~~~~~~~~~~~~~

``+test=status`` follows every ring edge from the ports. Sign-off takes at
most 12 bench runs, so the bench and sign-off run it as
``+test=reset_ring +then=status``: after the ring reset run, the bench starts
up again from its resets and runs the status test in the same simulation.
``+test=status`` alone runs it by itself, as the mutant script does. The bench keeps its
own copy of the eight words, loads word 7 on each edge without shift with the
STATUS that it expects, and steps the apply handshake of the ring. It takes a
core out of reset to acknowledge the request within one ring period, and the
acknowledge to come back through two ring stages. A core in reset does not
acknowledge, so this run moves ``core_rst_n`` only 300 ps after a ring edge,
where the next edge sees it settled. At every falling edge of the ring clock
the bench compares ``ring_dout`` with its own word 0, so every STATUS that a
read shifts out is checked in full, APPLY_BUSY and REVISION included. The bench
hands each apply to the scoreboard when its request rises, so every batch is
checked against the configuration that the core should hold. The run simulates
about 57,000 ns, which takes about 3 s.

=================================  ==================================================================
Step                               What it checks
=================================  ==================================================================
REVISION                           STATUS reads ``0x1000``, also after ones were shifted into word 7
APPLY_BUSY after one apply         With 0 to 7 edges without shift between an apply and a read,
                                   APPLY_BUSY reads 1, 1, 1, 1, 0, 0, 0, 0. The read that begins on
                                   the edge after the apply must read 1
Apply while the request is out     An apply 3 edges after the first one, behind two shifts that put
                                   BIST_START into CONTROL, is lost. No memory test starts, and the
                                   next batch uses the first configuration
Apply while the acknowledge        An apply 4 edges after the first one waits, APPLY_BUSY reads 1
clears                             while it waits, and the next batch uses its words
Apply that replaces a waiting one  A third apply 2 edges after the waiting one replaces its words,
                                   so the BIST_START that they held never acts
BIST_START once                    After APPLY_BUSY has read 0, one memory test runs. BIST_DONE then
                                   stays with BIST_BUSY at 0 for longer than a second test would take
CLEAR_FRAME_ERR once               After APPLY_BUSY has read 0, FRAME_ERR clears, and a later
                                   misframed batch sets it again for good
``ring_apply`` high while          A read with ``ring_apply`` high applies nothing, although CONTROL
shifting                           holds BIST_START
Apply between the shifts of a      An apply after six shifts takes the words where they stand, the
read                               STATUS that it loads ends in word 5, and the next read shows
                                   APPLY_BUSY at 1
Ring reset in a handshake          A ring reset 0 to 5 edges after an apply. The first access reads
                                   the reset value ``0x0000``, the next read shows APPLY_BUSY at 0
                                   and REVISION at 1, a batch uses the old or the new configuration
                                   as a whole, and the next apply is taken
Ring reset while an apply waits    The waiting apply, which holds BIST_START, is dropped
Apply held off by a core reset     With ``core_rst_n`` low, an apply goes out and is not
                                   acknowledged. APPLY_BUSY reads 1 in the read that begins on the
                                   next edge and in four more polls 10 edges apart. The core is
                                   released before the sixth poll, and the bench polls on until
                                   APPLY_BUSY reads 0, which it does at the seventh
BIST_START after a held apply      The next apply, made after that read of 0 with BIST_START, is
                                   taken. One memory test runs, BIST_DONE stays for longer than a
                                   second test would take, and a batch uses its configuration
=================================  ==================================================================

In the held apply the bench acts as a host would. It makes the next apply after
the first read of 0, so a block that shows the held apply as free while the
core is in reset loses the next apply, and the memory test never starts.

The ring's unit bench, ``ecr_control_ring_tb``, follows APPLY_BUSY from
``apply_request``, ``ring_apply`` and the applies that it drives, and every read
there checks bits 15 to 9 of the STATUS that it shifts out. It counts the
applies that reach the core and the one-shot pulses, reads the core's
configuration directly, and repeats the steps above at the ring's ports, the
held apply included. There it also checks that the held words reach the core
after the release. The router's smoke bench expects ``0x1001`` after its memory
test.

At the bench's clocks, a new apply does the following, counted in ring edges
from a lone apply on an idle ring.

================  ============================  ============================================
Edge of the new   State of the ring before      What the new apply does
apply             the edge
================  ============================  ============================================
1 to 3            request out                   nothing, it is lost
4 or 5            acknowledge still high        waits for the acknowledge to clear and
                                                reaches the core on edge 6
after one that    apply waiting                 replaces the waiting words, which never
waits                                           reach the core
6 and later       idle                          reaches the core at once
================  ============================  ============================================

A read shows APPLY_BUSY as the last edge before its first shift loaded it. A
read that begins on edge 1 to 4 therefore reads 1, and one that begins on edge
5 or later reads 0. Such a read ends with its eighth shift on edge 12 or later,
so an apply made after it finds the ring idle.

The first access after a ring reset, on the third edge after the release, reads
STATUS at its reset value ``0x0000``, as the interface specification states.
REVISION reads 1 from the next edge without shift.

The boundary run sees the start of the memory test only through
``ing_ready`` and the march's length, not at the SRAMs, so a test that
started up to about 12 cycles early would pass its timing check, though the
beat check still finds any batch data that such a test overwrites. It cannot
see the core take the words, and each point runs at the ring and core phase
it lands on. The unit bench is zero-delay, so it checks the hold register's
load rule, not a reset that reaches the ring's flops at different times.

The status run reads APPLY_BUSY with ``core_rst_n`` low only in the held apply,
where the reset moves 300 ps after a ring edge. A core reset that moves close
to a ring edge is not covered, and neither is capture mode, where the ring runs
on the core clock and the handshake takes more ring edges.

The memory-test boundary
~~~~~~~~~~~~~~~~~~~~~~~~

``+test=bist_boundary`` runs in sign-off as ``+test=ring_bist
+then=bist_boundary``, and alone by its own plusarg. It sweeps the first beat
of a batch over core edges 1 to 9 after the ring edge that takes an apply
with BIST_START, once from an idle block and once after a core reset that
held the apply, counted then from the release. At each point it checks every
beat of that batch on both streams against the model and STATUS ``0x1001``
at the end. A batch taken before the test must leave both streams at least
2,560 core cycles, the length of the march, before ``ing_ready`` rises again,
and a batch offered later must be taken only after the test. Each sweep must
find batches taken before the test and then after it, with no change back.
Both sweeps take the batch before the test up to core edge 5 and after it
from edge 6. The run simulates about 77,000 ns in about 4 s. Release 1.1's
RTL fails it at edge 5, where the test overwrites the batch.

The ring's unit bench drives ``ring_apply`` high while ``ring_rst_n`` falls
1.4 ns before an edge. The hold register must take the words of that edge,
and of the next one, and the core's configuration must not change. Release
1.1's RTL fails it, because its hold register loads only while the ring is
out of reset.

Mutants of the new fields
~~~~~~~~~~~~~~~~~~~~~~~~~

Seven mutants of the new logic stand in ``eco/mutants/``, each a patch on top
of the patched copy. ``eco/mutants.sh`` applies each one to a fresh copy of
``build/eco/src``, builds the bench as ``tests/bench/run.sh`` does, and runs the
status run and the ring's unit bench. It first checks that the unmutated copy
passes both. It reports each mutant as killed or SURVIVED and exits with 1 when
one survives or when the unmutated copy fails. When a check can't run, for
example because a mutant does not build, it reports the mutant as not judged
and exits with 2, so a build error never counts as a kill. ``eco/mutants.mk``
gives the make target ``eco-mutants``, which runs the script after
``eco-sources``.

=====================  ==========================================  ==================================  ======================================  ======
Mutant                 Change                                      First error in the status run       First error in the unit bench           Result
=====================  ==========================================  ==================================  ======================================  ======
``busy_and``           APPLY_BUSY is the AND of the three terms    read on the edge after an apply     a read while an apply waits             killed
                                                                   shows ``0x1000``
``busy_at_bit10``      APPLY_BUSY in bit 10, bit 9 at 0            read on the edge after an apply     a read while an apply waits             killed
                                                                   shows ``0x1400``
``busy_inverted``      APPLY_BUSY inverted                         STATUS ``0x1200`` at power-up       STATUS ``0x1200`` after reset           killed
``busy_pending_only``  APPLY_BUSY is pending alone                 read on the edge after an apply     a read on the edge after an apply       killed
                                                                   shows ``0x1000``
``busy_request_only``  APPLY_BUSY is the request alone             read on the edge after an apply     a read while an apply waits             killed
                                                                   shows ``0x1000``
``busy_without_edge``  APPLY_BUSY is the request or pending,       read on the edge after an apply     a read on the edge after an apply       killed
                       without the applying edge                   shows ``0x1000``
``revision_two``       REVISION 2                                  STATUS ``0x2000`` at power-up       STATUS ``0x2000`` after reset           killed
=====================  ==========================================  ==================================  ======================================  ======

``busy_without_edge`` is the definition of APPLY_BUSY before the applying edge
was counted. It differs from the fix only in the STATUS that the edge taking an
apply loads, so it is caught by the reads that begin on the next edge and by
the applies that take that STATUS into their words. ``busy_and`` and
``busy_inverted`` change all three terms.

Results
~~~~~~~

These commands were run on the files of ``eco/tb.patch`` as it stands, after
``make eco-sources`` had applied the RTL patch and the memory test bench's
patch with it.

======================================================  =========================================================
Command                                                 Result
======================================================  =========================================================
``sh build/eco/src/tests/bench/run.sh``                 22 passed, 0 failed (9 model cases and 13 runs), in
                                                        3 min 30 s. The status run took 2.6 s
``sh build/eco/src/tests/unit/run.sh``                  8 passed, 0 failed
``make -f Makefile -f eco/mutants.mk eco-mutants``      the unmutated copy passes, 7 killed, 0 survived,
                                                        exit 0, in 27 min
``sh tests/bench/run.sh`` on release 1.1's sources      9 passed, 13 failed. Every run reads STATUS ``0x0000``
with only ``eco/tb.patch`` applied                      at power-up where ``0x1000`` is expected. The status
                                                        run stops at 12 errors, among them the read that begins
                                                        on the edge after an apply, which shows APPLY_BUSY at 0
``sh tests/unit/run.sh`` on the same copy               6 passed, 2 failed (``ecr_control_ring_tb`` with 50
                                                        errors, among them each read of the held apply, and
                                                        ``ecr_router_smoke_tb``)
``eco/mutants.sh`` on a temporary mutant that changes   the mutant SURVIVED, exit 1
only a comment
``eco/mutants.sh`` on a temporary mutant that does      the mutant is not judged, exit 2
not build
======================================================  =========================================================

The last two runs used a copy of the script and of ``build/eco/src`` outside
the project's build, so that ``build/eco/mutants`` keeps the results of the
mutant run above.

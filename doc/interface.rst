Interface of the expert-choice router
=====================================

The ``ecr_router`` block takes the BF16 gate probabilities of a 512-token batch
over 64 experts, lets each expert choose the tokens with its highest scores, and
hands the expert tiles one combine-weight word per token and one gather list per
expert. This page gives everything that is seen at the block's ports and at the
ports of its partition, ``ecr_partition``, fully enough to write a testbench from.

Terms
-----

========================  ==================================================================
Term                      Meaning
========================  ==================================================================
batch                     512 tokens, numbered 0 to 511 in arrival order
expert                    64 per block, numbered 0 to 63 (global index)
score                     one BF16 gate probability of one token for one expert
capacity                  the number of tokens that each expert selects, 0 to 16
k                         the most experts that a token keeps, 1 to 4
partition n               ``u_part<n>``, which serves experts 8n to 8n+7 and 32+8n to 32+8n+7
local expert l            expert l of a partition, 0 to 15; its global index is
                          32*(l/8) + 8n + (l mod 8)
========================  ==================================================================

Block ports
-----------

Every port except the activation bus is on the south edge. The bus enters on the
west edge and leaves on the east edge.

===================  =====  =========  ==============================================
Port                 Width  Direction  Function
===================  =====  =========  ==============================================
``core_clk``         1      in         core clock, 1.35 GHz
``core_rst_n``       1      in         core reset, active low
``ring_clk``         1      in         control ring clock, 200 MHz, asynchronous
``ring_rst_n``       1      in         ring reset, active low
``test_clk``         1      in         test clock, 400 MHz, runs in shift mode only
``test_rst_n``       1      in         test clock divider reset, active low
``ing_valid``        1      in         ingress beat valid
``ing_ready``        1      out        ingress beat accepted when high with ``ing_valid``
``ing_data``         512    in         ingress beat, 32 BF16 scores
``ing_last``         1      in         last beat of a batch (beat 1023)
``cw_tvalid``        1      out        combine-weight stream, AXI4-Stream master
``cw_tready``        1      in
``cw_tdata``         128    out
``cw_tlast``         1      out        on token 511
``gl_tvalid``        1      out        gather-list stream, AXI4-Stream master
``gl_tready``        1      in
``gl_tdata``         256    out
``gl_tlast``         1      out        on expert 63
``act_in``           521    in         activation bus from the attention block
``act_out``          521    out        activation bus to the expert tiles
``ring_shift``       1      in         control ring shift enable
``ring_apply``       1      in         control ring apply strobe
``ring_din``         16     in         control ring word in
``ring_dout``        16     out        control ring word out
``test_mode``        1      in         test mode
``scan_en``          1      in         scan enable
``scan_in``          40     in         scan chain inputs
``scan_out``         40     out        scan chain outputs
===================  =====  =========  ==============================================

Every output is driven by a register, except ``scan_out`` and the three
handshake outputs ``ing_ready``, ``cw_tvalid`` and ``gl_tvalid``, which are a
register gated by the core reset (see Resets).

Ingress
-------

A batch is 1,024 beats on a valid/ready link, two for each token in token order.
A beat transfers on a rising edge of ``core_clk`` where ``ing_valid`` and
``ing_ready`` are both high.

====  ==================================  ===========================
Beat  Content                             Lane j, bits [16j+15:16j]
====  ==================================  ===========================
2t    token t, experts 0 to 31            expert j
2t+1  token t, experts 32 to 63           expert 32+j
====  ==================================  ===========================

The block frames batches by counting beats. ``ing_last`` is expected on beat
1023 and nowhere else. A beat where it disagrees with the count sets the sticky
``FRAME_ERR`` bit of the status word, and the beat itself is taken as the count
says.

``ing_ready`` is high inside a batch (beats 1 to 1023 are never refused), and at
a batch's first beat only while a score-bank buffer is free and no memory test is
pending. Ingress therefore pauses only at batch boundaries. With back-to-back
batches and both streams drained, a new batch is accepted every 1,100 cycles or
fewer.

Score clamping
~~~~~~~~~~~~~~

Each score is clamped as it enters. Scores are then compared as 15-bit unsigned
magnitudes (bits [14:0]), which orders non-negative BF16 values correctly.

=================================================  ====================
Input                                              Stored as
=================================================  ====================
sign bit set (negative values and negative zero)   ``0x0000``
exponent 0 (zero and subnormals)                   ``0x0000``
exponent 255, fraction 0 (positive infinity)       ``0x7F7F``
exponent 255, fraction not 0 (NaN)                 ``0x0000``
any other value                                    unchanged
=================================================  ====================

Selection
---------

The configuration that applies to a batch (capacity, active experts and k) is the
core's configuration at the cycle in which the batch's first beat is accepted.
A later ring change applies from the next batch that starts.

For each expert, the block ranks the batch's tokens by score, highest first,
and a lower token index first among equal scores. An active expert with capacity
c selects the first c tokens of its ranking. An inactive expert, or any expert at
capacity 0, selects nothing. Capacity values above 16 are taken as 16.

Each token's candidates are the experts that selected it, ordered by score,
highest first, and by the lower global expert index among equal scores. The
block keeps the first min(k, 4) of them, and only the first four candidates of
each partition take part (a partition forwards at most four). k values of 0 are
taken as 1, and values above 4 as 4. The kept experts take slots 0, 1, ... in
that order. A token with no kept expert is flagged residual. An expert's gather
list holds the tokens that kept it, in token order.

Note that a token dropped by the k limit leaves a hole in its expert's list, so
an expert can end a batch with fewer than c tokens.

Renormalization
---------------

For a token with m kept experts (m at least 1) and kept scores s_1 to s_m, the
weights are computed exactly as follows, with integer arithmetic and truncation.

1. For each score, e_i is bits [14:7] and f_i bits [6:0]. The significand M_i is
   0 when e_i is 0, else 128 + f_i.
2. E is the largest e_i. The aligned value A_i is (M_i * 256) >> (E - e_i), and 0
   when E - e_i is more than 15.
3. S is the sum of the A_i (at most 18 bits).
4. When S is 0, every kept slot gets the same weight: ``0x3F80`` for m = 1,
   ``0x3F00`` for m = 2, ``0x3EAA`` for m = 3 and ``0x3E80`` for m = 4.
5. Otherwise q_i = floor(A_i * 65536 / S), which lies in 0 to 65,536. Weight i
   is ``0x0000`` when q_i is 0. Else, with p the position of q_i's leading one
   (0 to 16), its exponent field is 111 + p and its fraction field the seven bits
   of q_i below the leading one (padded with zeros on the right when p < 7). The
   sign is 0.

Unused slots (slot m to 3) have weight 0, expert index 0 and valid bit 0.

Combine-weight stream
---------------------

Each batch gives 512 beats on ``cw_*``, token 0 first, and ``cw_tlast`` is high
on token 511.

=============  ====================================================
Bits           Field
=============  ====================================================
[63:0]         weight of slot j in bits [16j+15:16j], BF16
[87:64]        global expert of slot j in bits [64+6j+5:64+6j]
[91:88]        slot j valid in bit 88+j
[92]           residual: the token kept no expert
[101:93]       token index
[127:102]      zero
=============  ====================================================

Gather-list stream
------------------

Each batch gives 64 beats on ``gl_*``, expert 0 first, and ``gl_tlast`` is high
on expert 63. Beat e holds expert e's list as 16 entries of 16 bits, entry i in
bits [16i+15:16i], filled from entry 0 in token order. Entries past the list's
end are zero.

==========  =====================================================
Entry bits  Field
==========  =====================================================
[15]        valid
[14:13]     slot of this expert in the token's combine word
[12:9]      zero
[8:0]       token index
==========  =====================================================

Both streams follow AXI4-Stream, so once ``tvalid`` is high the beat is held
until ``tready`` is high. The two streams are independent of each other. Each
sends at most two beats in three cycles, which is ample, because a batch's 512
combine-weight beats take 768 cycles of the 1,100. All beats of batch n leave
before any beat of batch n+1 on the same stream. Each stream has two output
buffers, so the block holds up to two finished batches. When both are full,
the next batch waits before its second pass, which then holds its score-bank
buffer and at last pauses ingress.

Control ring
------------

The ring is a chain of eight 16-bit words clocked by ``ring_clk``. While
``ring_shift`` is high, each rising edge moves every word one place toward word
0. Word 7 takes ``ring_din`` and word 0 leaves the chain. ``ring_dout`` shows
word 0, registered. You therefore write the ring by shifting in eight words,
word 0 first, and read it by shifting it out, word 0 first, while you shift the
same or new values in.

A rising edge with ``ring_apply`` high and ``ring_shift`` low applies words 0 to
6, which sends their values to the core as its configuration. ``ring_shift`` and
``ring_apply`` high together count as a shift alone. Hold ``ring_apply`` high
for one edge per apply, because the ring samples it on every edge. Keep
``ring_shift`` high for all eight edges of a read, because an edge without it in
the middle of a read reloads word 7, and with ``ring_apply`` high also applies
the words where they stand. An
apply reaches the core within 8 core cycles of the ring edge that takes it,
unless it has to wait for the acknowledge of the previous apply to clear (see
below).

The ring holds one apply at a time. STATUS bit 9, APPLY_BUSY, tells you when it
can take the next one. An apply made after you have read APPLY_BUSY as 0, with
no apply since, is always taken, and its one-shot bits act exactly once. An
apply made while APPLY_BUSY is 1 is lost or replaces one that is still waiting,
so poll APPLY_BUSY between applies that follow each other closely. Releases 1.0
and 1.1 have no APPLY_BUSY and ask instead for at least 6 ring cycles between
two applies.

====  ============  ======  =====================================================
Word  Name          Reset   Fields
====  ============  ======  =====================================================
0     CAPACITY      16      [4:0] capacity per expert; above 16 counts as 16
1     TOPK          2       [2:0] k, experts kept per token; 0 counts as 1, above 4 as 4
2     ACTIVE0       0xFFFF  [15:0] active flags of experts 0 to 15
3     ACTIVE1       0xFFFF  experts 16 to 31
4     ACTIVE2       0xFFFF  experts 32 to 47
5     ACTIVE3       0xFFFF  experts 48 to 63
6     CONTROL       0       [0] BIST_START, [1] CLEAR_FRAME_ERR; both act once, at the apply, and keep their value in the ring
7     STATUS        0       read only, loaded on every ring edge without ``ring_shift``
====  ============  ======  =====================================================

The STATUS word holds these fields. Values shifted into word 7 are overwritten
at the next edge without ``ring_shift``, so a read returns the fields as they
stood at the last edge before its first shift.

=======  ==============  ===========================================================
Bits     Field           Meaning
=======  ==============  ===========================================================
0        BIST_DONE       the memory test has finished
1        BIST_FAIL       the memory test found a fault
2        BIST_BUSY       a memory test is requested or running
3        FRAME_ERR       a misframed batch was seen
7:4      PART_FAIL       the memory test failed in partition 0 to 3
8        TOP_FAIL        the memory test failed in the top's SRAMs
9        APPLY_BUSY      an apply is on its way to the core (see below)
11:10    \-              zero
15:12    REVISION        the block's metal revision
=======  ==============  ===========================================================

Bits 0 to 8 come from the core through synchronizers, so they lag the core by
about four ring cycles. CLEAR_FRAME_ERR clears FRAME_ERR one core cycle after
the core takes the words, and a misframed beat from that cycle on sets it
again. APPLY_BUSY and REVISION belong to the ring clock domain.

APPLY_BUSY follows the handshake that carries an apply into the core. The ring
edge that takes an apply raises the request to the core, or, while the core
still acknowledges the previous apply, notes the apply as pending and raises the
request once that acknowledge has fallen. The core takes the words when it sees
the request, and acknowledges. The ring drops the request when the acknowledge
arrives. APPLY_BUSY is 1 while the request is high or an apply is pending, and
the edge that takes an apply already loads it as 1, so it reads 1 from the ring
edge that takes the apply until the ring edge that sees the core's acknowledge
of it. While the request is high the ring ignores a new apply, and while an
apply is pending a new apply replaces it, so the replaced apply's one-shot bits
never act. With APPLY_BUSY at 0 the ring takes the next apply and passes it on
in full.

At a 5 ns ring clock and a 740.7 ps core clock, after a single apply on an idle
ring, the testbench sees the following (edges counted from the one that takes
the apply). The middle column is the ring's own state just before the edge.
A read shows the state at the last edge before its first shift, so a read
that begins on edge 4 still shows 1.

==============  ======================  ===========================================
Next apply      Request or waiting      Outcome
                apply before the edge
==============  ======================  ===========================================
edges 1 to 3    yes                     lost
edge 4 or 5     no                      waits for the acknowledge to clear, and is
                                        sent to the core on edge 6
edge 6 on       no                      sent at once
==============  ======================  ===========================================

While the core is held in reset with a request out, APPLY_BUSY stays 1 until
the core has been released and has taken the words, and the one-shot bits of
that apply act after the release (a held BIST_START starts its memory test
then). A core reset that asserts after the core has taken an apply and before
edge 3 of the table above can make the core take the same words again after the
release, one-shot bits included, or leave it with the reset values. A later core
reset leaves the reset values. This follows from the RTL and is not simulated. A ring reset clears the
request and the pending apply, so APPLY_BUSY reads 0 after it, and the core
keeps the old or the new configuration as a whole (see Resets).

REVISION is the metal revision of the block: 0 in releases 1.0 and 1.1, which
read zeros in bits 15 to 9, and 1 in release 1.2. Each later metal-only release
adds one. Each bit is drawn so that a metal change alone can set or clear it
(see the specification, "Metal-only fixes"). Word 7 resets to 0, so a read that
begins on the first edge that the ring accepts after a ring reset returns 0,
REVISION included. Leave one edge without ``ring_shift`` before a read that
must show STATUS. That edge loads every field.

APPLY_BUSY is not checked in capture mode, where the ring runs on the core
clock.

Memory test
-----------

An apply with BIST_START set starts a march test of all 42 SRAMs. The core then
accepts no new batch: ``ing_ready`` stays low at the next batch boundary. It
finishes every batch already accepted, waits until both streams have sent them,
then tests every SRAM and sets BIST_DONE, with BIST_FAIL and the unit fail bits.
``ing_ready`` rises again once the test is done. A batch that is partly received
when the test is requested is completed first. BIST_DONE and the fail bits stay
until the next BIST_START or core reset. The test leaves the SRAMs' contents
undefined, which is harmless because every buffer is free at its end.

Resets
------

Each reset asserts asynchronously and is released through its own synchronizer.
The clocks of the domain must run while its reset is low.

=================  ===========================  ===================================================
Reset              Minimum low time             What it resets
=================  ===========================  ===================================================
``core_rst_n``     8 ``core_clk`` cycles        all batch state in the top and the partitions, the
                                                streams, the core's copy of the configuration (to
                                                the reset values above), BIST state and FRAME_ERR
``ring_rst_n``     4 ``ring_clk`` cycles        the ring words; the core's configuration is kept
``test_rst_n``     4 ``test_clk`` cycles        the shift clock divider
=================  ===========================  ===================================================

While ``core_rst_n`` is low, ``ing_ready``, ``cw_tvalid`` and ``gl_tvalid`` are
low from the moment it falls, so no transfer completes on a clock edge at or
after the reset's assertion. A batch in progress is dropped. The link may then
start a new batch with its beat 0, and ``ing_ready`` rises within 8 cycles of
the release. Beats that the source had waiting are its own to resend.

An apply whose transfer is still under way when ``core_rst_n`` is released is
completed after the reset, so the core then holds the applied words in place of
the reset values.

A ring reset alone returns the ring words to their reset values and leaves the
core running. An apply whose transfer to the core is still under way when the
ring reset asserts is either completed or dropped as a whole, so the core holds
the old or the new configuration, never a mix of the two. After ``ring_rst_n``
is released, the ring accepts a shift or an apply from the third ``ring_clk``
edge on.

The test reset alone stops the four shift phases and returns the divider to
phase 0 (see Test).

Activation bus
--------------

``act_out`` is ``act_in`` delayed by exactly 6 ``core_clk`` cycles, with one
register stage at each block edge and one in each partition. The stages are not
reset, so ``act_out`` is unknown for the first 6 cycles after power-up.

Test
----

``test_mode`` and ``scan_en`` select the mode:

=========  ===============  =============  ==========================================
Mode       ``test_mode``    ``scan_en``    Clocks
=========  ===============  =============  ==========================================
func       0                0              ``core_clk``, ``ring_clk``
shift      1                1              ``test_clk``
capture    1                0              ``core_clk``; the ring domain runs on it too
=========  ===============  =============  ==========================================

The test controller holds ``core_clk`` and ``test_clk`` low while ``scan_en``
changes, and every clock low while ``test_mode`` changes. In shift mode
``test_clk`` is divided into four phases of 100 MHz. Phase n passes test clock
pulses 4j+n+3 (j = 0, 1, ...) counted from the first rising edge after
``test_rst_n`` rises, so phase 0 takes the third pulse first. Before that, and
while ``test_rst_n`` is low, no phase passes a pulse. Chains 8n to 8n+7 lie in
partition n and shift on phase n, and chains 32 to 39 lie in the top and shift
on phase 0. A chain's ``scan_in`` is sampled, and its ``scan_out`` changes, on
the rising edge of its phase. The chains invert, so a bit comes out of
``scan_out`` inverted after an odd number of scan cells, as the chain listing of
each netlist states. The chains are stitched after placement, so ``scan_out`` is
tied low in the RTL. In shift mode every other output changes only on a phase 0
pulse, because the registers that drive the block's outputs lie on the top's
chains.

Partition ports
---------------

Every functional partition port is registered inside the partition, and its other
end is registered in the top. Clock, reset, test and scan ports pass straight
through buffers.

===================  =====  ===  =============================================================
Port                 Width  Dir  Function
===================  =====  ===  =============================================================
``core_clk``         1      in   core clock
``shift_clk``        1      in   this partition's shift phase
``rst_n``            1      in   core reset, synchronous to ``core_clk``, active low; the partition takes input from the first edge that samples it high
``test_mode``        1      in
``scan_en``          1      in
``scan_in``          8      in   chains 0 to 7 of this partition
``scan_out``         8      out
``sc_valid``         1      in   score write: one 128-bit half row
``sc_beat``          1      in   0: local experts 0 to 7, 1: local experts 8 to 15
``sc_data``          128    in   eight clamped scores, local expert 8*beat+j in bits [16j+15:16j]
``sc_last``          1      in   last half row of the batch
``cd_valid``         1      out  candidates of one token, pass 2
``cd_token``         9      out  token index
``cd_score``         60     out  candidate j's score in bits [15j+14:15j]
``cd_expert``        16     out  candidate j's local expert in bits [4j+3:4j]
``cd_mask``          4      out  candidate j is present; present candidates fill from j = 0, so the mask is 0, 1, 3, 7 or 15
``fb_valid``         1      in   keep feedback for one token
``fb_token``         9      in   token index
``fb_keep``          4      in   candidate j was kept
``fb_expert``        16     in   candidate j's local expert, as sent
``fb_slot``          8      in   candidate j's slot in bits [2j+1:2j]
``gd_grant``         1      in   one-cycle pulse: send the 16 gather lists
``gd_valid``         1      out  gather dump row valid
``gd_expert``        4      out  local expert of the row
``gd_list``          256    out  the list, in the gather-list entry format
``cfg_capacity``     5      in   capacity of the batch whose pass 2 starts, 0 to 16, read with ``cfg_pass2_start``, free at other times
``cfg_active``       16     in   active flags of the local experts for that batch, read with ``cfg_pass2_start``, free at other times
``cfg_pass2_start``  1      in   one-cycle pulse: start pass 2 of the oldest waiting batch
``cfg_bist_start``   1      in   one-cycle pulse: start the memory test of the score bank
``st_buf_free``      1      out  one-cycle pulse: a score-bank buffer was freed
``st_pass1_done``    1      out  one-cycle pulse: pass 1 of a batch ended, pass 2 may start
``st_bist_done``     1      out  the memory test ended (level, cleared by the next start or reset)
``st_bist_fail``     1      out  the memory test failed (level, valid with done)
``act_in``           521    in   activation bus, west edge
``act_out``          521    out  activation bus, east edge
===================  =====  ===  =============================================================

Score write
~~~~~~~~~~~

The top writes each batch into all four partitions at once, one half row a cycle,
in beat order, with no backpressure. A partition holds two batches. The top sends
a batch's first half row only while it holds a credit for a free buffer. It
starts with two and gets one back at each ``st_buf_free`` pulse. Writes may pause
between any two half rows.

Pass 1 and pass 2
~~~~~~~~~~~~~~~~~

Pass 1 of a batch starts by itself once its last half row is written and pass 2
of the batch before has started. The lists of pass 1 give the thresholds only
when pass 2 starts, because the capacity arrives with ``cfg_pass2_start``, so
they must be held until then. In steady traffic this costs nothing. While the
streams are stalled, the second batch in the bank waits for its pass 1 too. Pass
1 reads one token row a cycle and ends with ``st_pass1_done``. The top starts
pass 2 with ``cfg_pass2_start`` together with the batch's capacity and active
flags, in the order of the batches, and only after ``st_pass1_done`` of that
batch. Pass 2 sends one ``cd_*`` word per token, token 0 to 511 on consecutive
cycles, including tokens with no candidate (``cd_mask`` 0). Candidates are
ordered by score, highest first, then by the lower local expert. The buffer is
freed, and ``st_buf_free`` pulsed, once pass 2 has read its last row.

Keep feedback
~~~~~~~~~~~~~

For each ``cd_*`` word the top returns one ``fb_*`` word, in token order, a fixed
number of cycles later. The partition appends the token to the gather list of each
kept candidate's expert. A ``cfg_pass2_start`` comes only after every ``fb_*`` word
and the gather dump of the batch before.

Gather dump
~~~~~~~~~~~

After the last ``fb_*`` word of a batch the top grants the partitions one at a time.
A partition answers a ``gd_grant`` pulse with its 16 lists, local expert 0 to 15,
on 16 consecutive cycles starting within 4 cycles, and clears them. The top
writes each row at the expert's global index.

Memory test
~~~~~~~~~~~

``cfg_bist_start`` starts the march test of the eight score-bank SRAMs. The top
sends it only while the partition's buffers are both free and no pass is running.
``st_bist_done`` rises at the end, with ``st_bist_fail`` valid.

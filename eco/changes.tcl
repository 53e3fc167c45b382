# Logic changes of release 1.2

# Release 1.1 loads word 7 of the control ring with rst & (shift ? din : status).
# For bits 9 to 15 the status term is zero, so each of those bits has only an
# AND3 of rst, shift and ring_din. Release 1.2 loads APPLY_BUSY into bit 9 and
# REVISION into bits 12 to 15, so each of bits 9 and 12 to 15 now takes
# rst & mux, with mux = shift ? din : value. A spare mux feeds the AND3's B
# input in place of ring_din, and the AND3's C input moves from shift to rst,
# joining A. The hold buffers between the AND3 and the flop stay as they are.
#
# APPLY_BUSY loads request | pending | ring_apply, which at an edge without
# shift is the RTL's request | pending | apply_edge. It takes ring_apply after
# the first of the port's two hold buffers and its input buffer, because the
# whole chain would make that path the slowest into the flop in capture mode,
# and sign-off wants a buffer between every port and its logic.
#
# The muxes take shift and !shift from a spare buffer on ring_shift's input
# buffer and a spare inverter after it, ahead of the two inverters and the
# buffer that drive the AND3s' C inputs today. The path from ring_shift binds
# in capture mode, and the start's buffers and inverters can't take the
# muxes' load. The two are placed first, so that the buffer lies next to
# ring_shift's input buffer.
#
# Each REVISION bit has its own mux, with the value input on the mux's !shift
# input for a one and on the cluster's low tie for a zero. A later metal-only
# fix changes a bit by moving that one input (specification, "Metal-only
# fixes").
#
# Start nets, by a pin of release 1.1's routed top that they connect:
#   input1068/Y   ring_shift from its input buffer
#   _45547_/A     rst, the ring reset released, at the AND3 of bit 9
#   _45547_/B     ring_din[9]; _45550_ to _45553_ are the AND3s of bits 12 to 15
#   _55696_/Y     apply_request, and _55695_/Y apply_pending, from the
#                 inverters on the two flops' QN outputs
#   hold22654/Y   ring_apply after the first of its two hold buffers
#   _43077_/Y     the drain state's start condition, into top_bist_start
#                 and the memory-test state logic
#   u_ingress.ready_reg$_DFF_P_/QN  !ready_reg
#   _45190_/B     !rst at the hold muxes' OR2, whose A is !apply_edge
#   spare_c009_tie/L  the low tie of the cluster beside it
#
# The memory test's drain state starts the test on the AND5 that joins the
# ingress idle terms with the other drain conditions. Release 1.2 also
# requires ing_ready to be low on that edge, so a spare AO22 with its B
# inputs on the tie ANDs the AND5's output with ready_reg's QN, and drives
# every load of the AND5 in its place. ing_ready is ready_reg & rst, and the
# AND5 already holds rst, so QN serves for !ing_ready.
#
# The hold register of the control ring loads on apply_edge & rst, through an
# OR2 of !apply_edge and !rst that selects the 74 hold muxes. Release 1.2
# loads on apply_edge alone, so the OR2's B input moves from !rst to the
# nearest cluster's low tie. Joined to A instead, it loaded !apply_edge's
# inverter twice and cost the ring_apply path 2 ps in capture mode. The !rst
# net keeps its other loads.
#
# Each gate: name, master, its inputs (pin:INST/PIN for the net on a start
# pin, as the start has it; gate:NAME for the output of another gate of the
# fix; tie to stay on the cluster's tie), then the start pins that its output
# drives in place of their present nets.

set eco_gates {
  shift        BUFx4f_ASAP7_75t_L   {A pin:input1068/Y} {}
  shift_n      INVx4_ASAP7_75t_L    {A gate:shift} {}
  apply_idle   NOR2x1_ASAP7_75t_R   {A pin:_55696_/Y B pin:_55695_/Y} {}
  apply_n      NOR2x1_ASAP7_75t_R   {A pin:hold22654/Y B pin:hold22654/Y} {}
  apply_busy   NAND2x1_ASAP7_75t_R  {A gate:apply_idle B gate:apply_n} {}
  status_bit9  AO22x1_ASAP7_75t_R   {A1 gate:shift A2 pin:_45547_/B B1 gate:shift_n B2 gate:apply_busy} {_45547_/B}
  revision_0   AOI22x1_ASAP7_75t_R  {A1 gate:shift A2 pin:_45550_/B B1 gate:shift_n B2 gate:shift_n} {}
  revision_0_n INVx2_ASAP7_75t_R    {A gate:revision_0} {_45550_/B}
  revision_1   OAI22x1_ASAP7_75t_R  {A1 gate:shift_n A2 pin:_45551_/B B1 gate:shift B2 tie} {}
  revision_1_n INVx2_ASAP7_75t_R    {A gate:revision_1} {_45551_/B}
  revision_2   AO22x1_ASAP7_75t_R   {A1 gate:shift A2 pin:_45552_/B B1 gate:shift_n B2 tie} {_45552_/B}
  revision_3   AOI22x1_ASAP7_75t_R  {A1 gate:shift A2 pin:_45553_/B B1 gate:shift_n B2 tie} {}
  revision_3_n INVx2_ASAP7_75t_R    {A gate:revision_3} {_45553_/B}
  drain_start  AO22x1_ASAP7_75t_R   {A1 pin:_43077_/Y A2 pin:u_ingress.ready_reg$_DFF_P_/QN B1 tie B2 tie} \
    {u_top_ctrl.top_bist_start$_DFF_P_/D remap13931/A rebuffer6904/A rebuffer6906/A}
}

# Start pins that move to another start net: the AND3s' C inputs join rst,
# and the hold muxes' OR2 B input goes to the tie
set eco_rewires {
  _45547_/C _45547_/A
  _45550_/C _45550_/A
  _45551_/C _45551_/A
  _45552_/C _45552_/A
  _45553_/C _45553_/A
  _45190_/B spare_c009_tie/L
}

# Clock tree setup

# Estimate clock wires on M5
# The platform's clock value (51 ohm/um) is nearly three times M5's, and the
# tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs on a macro tree of their own. They
# get a branch of their own once the tree is built (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_setup: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Buffer the root clock mux
# The mux (an AO22x2) drove the tree's root and both SRAM branches with a
# 163 ps slew at SS, which cost about 80 ps in the mux and 70 ps in the next
# buffer (run part-r03). A buffer beside it takes the whole load; the tree
# and the SRAM branches hang from its output.
set block [ord::get_db_block]
set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
  error "cts_setup: no root clock mux u_clock_mux.u_mux"
}
set mux_net [[$mux findITerm Y] getNet]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
set loads {}
foreach term [$mux_net getITerms] {
  if {[$term isInputSignal]} {
    lappend loads $term
  }
}
foreach term $loads {
  $term disconnect
  $term connect $root_net
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_root_buffer]
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root_net
lassign [[$mux findITerm Y] getAvgXY] found x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED
puts "cts_setup: clock_root_buffer takes [llength $loads] loads off the root clock mux"

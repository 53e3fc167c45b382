# Clock tree setup

# Estimate clock wires on M5
# The platform's clock value (51 ohm/um) is nearly three times M5's, and the
# tree is routed on M4 to M6.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would balance the SRAMs on a macro tree of their own. They
# get a branch of their own once the tree is built, about 50 ps ahead of the
# registers that write them (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts_setup: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

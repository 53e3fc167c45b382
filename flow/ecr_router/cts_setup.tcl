# Clock tree setup

# Estimate clock wires on M5
# The platform's clock value (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would clock the SRAMs with their registers or on a macro
# tree of their own. They get a branch of their own once the tree is built,
# about 50 ps ahead of the registers that write them (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  lappend ::sram_clock_pins [list [$inst getName] [$gate getName]]
  $pin disconnect
}
puts "cts_setup: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Take the partitions' core clock pins off the tree
# The tree builder would count each partition's insertion delay and hang the
# top's registers about 100 ps later than the partitions need, which widens
# every port budget's derate gap. Each pin gets a direct branch from the port
# once the tree is built (cts_repair.tcl).
set ::partition_clock_net ""
foreach phase {0 1 2 3} {
  set pin [[[ord::get_db_block] findInst u_part$phase] findITerm core_clk]
  set ::partition_clock_net [[$pin getNet] getName]
  $pin disconnect
}
puts "cts_setup: partition clock pins taken off $::partition_clock_net"

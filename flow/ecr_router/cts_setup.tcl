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

# Buffer the core clock mux
# The mux (an AO22x2) drove the tree's root with a 184 ps slew at SS, which
# cost 100 ps in the mux and 68 ps in the next stage (run top-r04). A buffer
# beside it takes the whole load.
set block [ord::get_db_block]
set mux [$block findInst u_core_clock_mux.u_mux]
set mux_net [[$mux findITerm Y] getNet]
set root_net [odb::dbNet_create $block core_clock_root_net]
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
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] core_clock_root_buffer]
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm Y] connect $root_net
lassign [[$mux findITerm Y] getAvgXY] found x y
$root_buffer setLocation $x $y
$root_buffer setPlacementStatus PLACED
puts "cts_setup: core_clock_root_buffer takes [llength $loads] loads off the core clock mux"

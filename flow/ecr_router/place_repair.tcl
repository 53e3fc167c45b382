# Setup repair after placement

# Buffer every input pin that lacks a buffer of its own, and keep every pin's
# buffer from the repairs, which otherwise take some out for speed. The flow's
# port buffering passes over scan_en, which case analysis holds, and global
# placement removes a buffer put there earlier; scan inputs that fed nothing
# before the stitch have none either. The clock pins wait for the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set buffered 0
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk ring_clk test_clk}} continue
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    [[lindex $pins 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }
  if {[$port getIoType] ne "INPUT" || [llength $pins] == 0} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, 2.0), $die_right - 2.0)}]
  set y [expr {max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, 2.0)}]
  set name [regsub -all {[][]} [$port getName] _]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
    -location [list $x $y] -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
  incr buffered
}
puts "place_repair: $buffered input pins buffered, $kept pin buffers kept"

# Buffer the test nets
# Case analysis holds scan_en and test_mode in every mode, so the repairs
# pass their nets over, and sign-off still holds them to the slew limit
# (0.83 ns against 0.32 at SS in run top-r02).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

estimate_parasitics -placement
puts "place_repair: worst setup slack before repair [format %.1f [worst_slack -max]] ps"
repair_timing -setup -repair_tns 100
puts "place_repair: worst setup slack after repair [format %.1f [worst_slack -max]] ps"

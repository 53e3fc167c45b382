# SRAM input hold estimate

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
read_sdc $::env(HOLD_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Hold slack of every SRAM input at the fast corner, with ideal clocks
set step $::env(BUFFER_DELAY)
set slacks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "direction == input"] {
  if {[get_property $pin name] eq "clk"} continue
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack ne ""} {
    lappend slacks $slack
  }
}
puts [format "sram_hold: %d SRAM inputs timed, worst hold slack %.1f ps" \
  [llength $slacks] [tcl::mathfunc::min {*}$slacks]]

# Count buffers for each skew of CLOCK_SKEWS, in ps
# A positive skew is an SRAM clock that the tree brings later than the
# registers that drive the SRAM, and a negative one an SRAM clock brought early.
foreach skew $::env(CLOCK_SKEWS) {
  set pins 0
  set buffers 0
  foreach slack $slacks {
    set short [expr {$skew - $slack}]
    if {$short > 0} {
      incr pins
      incr buffers [expr {int(ceil($short / $step))}]
    }
  }
  puts [format "sram_hold: SRAM clock %+4.0f ps against its registers: %4d inputs short, %5d buffers of %.0f ps" \
    $skew $pins $buffers $step]
}

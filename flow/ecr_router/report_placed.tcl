# Placed top: timing and area report

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_PLACED)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set reports $::env(TOP_REPORTS)
file mkdir $reports
puts "report_placed: $::env(TOP_PLACED)"

# Worst paths, by clock group
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Count the top's own cells and area, macros apart
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set slvt 0
set buffers 0
set macros_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macros_area [expr {$macros_area + $size}]
    continue
  }
  if {[$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
    incr buffers
  }
}
# Count the input pins without a buffer of their own
set bare_inputs 0
foreach port [$block getBTerms] {
  set loads [[$port getNet] getITerms]
  if {[$port getIoType] ne "INPUT" || [llength $loads] == 0} continue
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    incr bare_inputs
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set summary [open $reports/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "flops $flops"
puts $summary "buffers $buffers"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "inputs_without_buffer $bare_inputs"
puts $summary "macro_area_um2 [format %.1f $macros_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($area + $macros_area) / $core_area}]]"
close $summary
puts "report_placed: written to $reports"

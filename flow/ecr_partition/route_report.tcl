# Routed partition report, one corner a session

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# Take wires from the routed layout, or from global routes before it
# The wires come before the constraints, whose port budgets pick their
# reference register from the clock arrivals as they are read.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
if {$::env(REPORT_WIRES) eq "routed"} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set corner $::env(REPORT_CORNER)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results {}
proc result {key value} {
  lappend ::results $key $value
  puts "route_report: $::env(REPORT_CORNER) $key $value"
}

# Slack
result setup_wns_ps [format %.1f [sta::worst_slack -max]]
result setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
result hold_wns_ps [format %.1f [sta::worst_slack -min]]
result hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/hold_$corner.txt

# Clock latency and slew at the register clock pins
proc midpoint {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set latencies {}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set latencies [get_full_name $pin] [midpoint $pin]
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set values [dict values $latencies]
set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
result clock_latency_mean_ps [format %.1f $mean]
result clock_latency_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
result clock_slew_max_ps [format %.1f $slew]

# Registers on port paths, against the mean arrival
set port_registers {}
set data_inputs [get_ports -quiet {sc_* fb_* gd_grant cfg_* act_in* scan_in*}]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  if {$clock ne "" && [dict exists $latencies [get_full_name $clock]]} {
    dict set port_registers [get_full_name $clock] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[dict exists $latencies [get_full_name $pin]]} {
    dict set port_registers [get_full_name $pin] 1
  }
}
set port_skew 0.0
foreach pin [dict keys $port_registers] {
  set port_skew [expr {max($port_skew, abs([dict get $latencies $pin] - $mean))}]
}
result port_registers [dict size $port_registers]
result port_skew_ps [format %.1f $port_skew]

# SRAM clocks ahead of the registers that write them
set sram_slew 0.0
set leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set ram [get_cells [$inst getName]]
  set clock [get_pins -of_objects $ram -filter "name == clk"]
  set sram_slew [expr {max($sram_slew, [get_property $clock slew_max])}]
  set inputs [get_pins -of_objects $ram -filter "direction == input && name != clk"]
  set writers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[dict exists $latencies [get_full_name $start]]} {
      lappend writers [dict get $latencies [get_full_name $start]]
    }
  }
  lappend leads [expr {[tcl::mathop::+ {*}$writers] / double([llength $writers]) - [midpoint $clock]}]
}
result sram_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$leads]]
result sram_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$leads]]
result sram_clock_slew_max_ps [format %.1f $sram_slew]

# Hold cells by cause
# A hold cell is a delay cell, or a buffer that hold repair inserted. Its
# cause is what the chain of buffers it stands in feeds: an SRAM input, a
# port, a scan input (a hop between chain neighbours), or other logic. Port
# buffers that repair turned into delay cells count among the ports, and
# hold_port_buffers tells how many of those there are.
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$current findITerm Y] getNet]
    if {[$net getBTerms] ne ""} {
      lappend sinks port
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set next [$load getInst]
      if {[is_buffer $next]} {
        lappend queue $next
      } elseif {[[$next getMaster] isBlock]} {
        lappend sinks sram
      } else {
        lappend sinks [[$load getMTerm] getName]
      }
    }
  }
  return $sinks
}
proc chain_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[$net getBTerms] ne ""} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return logic
    }
    set inst [$driver getInst]
  }
  return logic
}
set port_buffers 0
array set hold_count {sram 0 ports 0 scan 0 other 0}
array set hold_area {sram 0.0 ports 0.0 scan 0.0 other 0.0}
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {![string match HB* $name] && ![string match hold* [$inst getName]]} continue
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    incr port_buffers
  }
  set sinks [chain_sinks $inst]
  if {"sram" in $sinks} {
    set cause sram
  } elseif {"port" in $sinks || [chain_source $inst] eq "port"} {
    set cause ports
  } elseif {"SI" in $sinks} {
    set cause scan
  } else {
    set cause other
  }
  incr hold_count($cause)
  set hold_area($cause) [expr {$hold_area($cause) + $area}]
}
set hold_total 0.0
foreach cause {sram ports scan other} {
  result hold_cells_$cause $hold_count($cause)
  result hold_area_${cause}_um2 [format %.1f $hold_area($cause)]
  set hold_total [expr {$hold_total + $hold_area($cause)}]
}
result hold_port_buffers $port_buffers
result hold_area_um2 [format %.1f $hold_total]
result hold_area_pct [format %.2f [expr {100.0 * $hold_total / $cell_area}]]
result cells $cells
result cell_area_um2 [format %.1f $cell_area]
result slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
result utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

set file [open $::env(REPORT_DIR)/summary_$corner.txt w]
foreach {key value} $results {
  puts $file "$key $value"
}
close $file

# Top report after the clock tree, one corner and mode a session

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# Take wires from the routed layout, or estimate them
# The wires come before the constraints, whose port budgets pick their
# reference register from the clock arrivals as they are read.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set tag ${mode}_$corner
switch $::env(REPORT_WIRES) {
  routed {
    read_spef $::env(REPORT_SPEF)
  }
  global {
    estimate_parasitics -global_routing
  }
  default {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results {}
proc result {key value} {
  lappend ::results $key $value
  puts "route_report: $::tag $key $value"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc midpoint {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Slack
result setup_wns_ps [format %.1f [sta::worst_slack -max]]
result setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
result hold_wns_ps [format %.1f [sta::worst_slack -min]]
result hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/setup_$tag.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORT_DIR)/hold_$tag.txt

# Register clock latency and slew, the ring's registers apart
set ring_pins {}
foreach pin [get_fanout -from [get_pins u_ring_clock_mux.u_mux/Y] -endpoints_only -flat] {
  dict set ring_pins [get_full_name $pin] 1
}
set latencies {}
set ring_latencies {}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  if {[get_property $pin arrival_max_rise] eq "INF" || [get_property $pin arrival_max_rise] eq ""} continue
  set name [get_full_name $pin]
  set value [midpoint $pin]
  if {[dict exists $ring_pins $name]} {
    lappend ring_latencies $value
  }
  dict set latencies $name $value
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set values [dict values $latencies]
set register_mean [mean $values]
result registers_clocked [llength $values]
result clock_latency_mean_ps [format %.1f $register_mean]
result clock_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$values]]
result clock_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]
result clock_slew_max_ps [format %.1f $slew]
if {[llength $ring_latencies]} {
  result ring_latency_mean_ps [format %.1f [mean $ring_latencies]]
}

# Partition clock pins, against the registers' mean
foreach phase {0 1 2 3} {
  foreach clock {core_clk shift_clk} {
    if {![catch {midpoint [get_pins u_part$phase/$clock]} arrival]} {
      result part${phase}_${clock}_arrival_ps [format %.1f $arrival]
    }
  }
}

# Registers on core data port paths, against the mean
set data_inputs [get_ports {ing_valid ing_data[*] ing_last cw_tready gl_tready act_in[*]}]
set data_outputs [get_ports {ing_ready cw_tvalid cw_tdata[*] cw_tlast gl_tvalid gl_tdata[*] gl_tlast act_out[*]}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  if {$clock ne "" && [dict exists $latencies [get_full_name $clock]]} {
    dict set port_registers [get_full_name $clock] 1
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[dict exists $latencies [get_full_name $pin]]} {
    dict set port_registers [get_full_name $pin] 1
  }
}
set early 0.0
set late 0.0
foreach pin [dict keys $port_registers] {
  set offset [expr {[dict get $latencies $pin] - $register_mean}]
  set early [expr {min($early, $offset)}]
  set late [expr {max($late, $offset)}]
}
result port_registers [dict size $port_registers]
result port_skew_early_ps [format %.1f $early]
result port_skew_late_ps [format %.1f $late]

# SRAM clocks ahead of the registers that write them
set leads {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set ram [get_cells [$inst getName]]
  set clock [get_pins -of_objects $ram -filter "name == clk"]
  if {[get_property $clock arrival_max_rise] eq "INF"} continue
  set inputs [get_pins -of_objects $ram -filter "direction == input && name != clk"]
  set writers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[dict exists $latencies [get_full_name $start]]} {
      lappend writers [dict get $latencies [get_full_name $start]]
    }
  }
  if {[llength $writers]} {
    lappend leads [expr {[mean $writers] - [midpoint $clock]}]
  }
}
if {[llength $leads]} {
  result sram_lead_min_ps [format %.1f [tcl::mathfunc::min {*}$leads]]
  result sram_lead_max_ps [format %.1f [tcl::mathfunc::max {*}$leads]]
}

# Hold cells by cause
# A hold cell is a delay cell, or a buffer that hold repair inserted. Its
# cause is what the chain of buffers it stands in feeds: an SRAM or a
# partition input, a port, a scan input (a hop between chain neighbours), or
# other logic.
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
      } elseif {[string match fakeram* [[$next getMaster] getName]]} {
        lappend sinks sram
      } elseif {[[$next getMaster] isBlock]} {
        lappend sinks partition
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
    if {$driver eq "NULL"} {
      return logic
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      return partition
    }
    if {![is_buffer [$driver getInst]]} {
      return logic
    }
    set inst [$driver getInst]
  }
  return logic
}
set causes {sram partition ports scan other}
foreach cause $causes {
  set hold_count($cause) 0
  set hold_area($cause) 0.0
}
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
  set sinks [chain_sinks $inst]
  set source [chain_source $inst]
  if {"sram" in $sinks} {
    set cause sram
  } elseif {"partition" in $sinks || $source eq "partition"} {
    set cause partition
  } elseif {"port" in $sinks || $source eq "port"} {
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
foreach cause $causes {
  result hold_cells_$cause $hold_count($cause)
  result hold_area_${cause}_um2 [format %.1f $hold_area($cause)]
  set hold_total [expr {$hold_total + $hold_area($cause)}]
}
result hold_area_um2 [format %.1f $hold_total]
result hold_area_pct [format %.2f [expr {100.0 * $hold_total / $cell_area}]]
result cells $cells
result cell_area_um2 [format %.1f $cell_area]
result slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
result utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

set file [open $::env(REPORT_DIR)/summary_$tag.txt w]
foreach {key value} $results {
  puts $file "$key $value"
}
close $file

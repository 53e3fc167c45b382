# Placed partition report

set reports $::env(PART_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

estimate_parasitics -placement

# Timing at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]

# Top-k insertion loop, from the held list and the input score into the list
set loop_ends [get_pins -hierarchical *u_topk_unit.held_*/D]
report_checks -path_delay max -to $loop_ends -group_path_count 3 -digits 1 > $reports/topk_loop.txt
set loop_slack 1e9
foreach path [find_timing_paths -path_delay max -to $loop_ends] {
  set loop_slack [expr {min($loop_slack, [get_property $path slack])}]
}

# Worst slack through each group of ports
set ports [open $reports/port_slack.txt w]
foreach {group pattern direction} {
    act_in act_in* from act_out act_out* to sc sc_* from fb fb_* from gd_grant gd_grant from
    cfg cfg_* from cd cd_* to gd_out {gd_valid gd_expert* gd_list*} to st st_* to
    rst_n rst_n from scan_en scan_en from scan_in scan_in* from scan_out scan_out* to} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -$direction [get_ports $pattern] -group_path_count 2000] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $ports [format "%-9s %8.1f" $group $worst]
}
close $ports

# Area, utilization and threshold mix
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
array set vt {RVT 0 LVT 0 SLVT 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} {
      incr vt(SLVT)
    } elseif {[string match *_L $name]} {
      incr vt(LVT)
    } else {
      incr vt(RVT)
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

# Spread of the bus stage across the width
set bus_x {}
foreach inst [$block getInsts] {
  if {[string match "u_bus_stage.*" [$inst getName]]} {
    lappend bus_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  }
}
set bus_x [lsort -real $bus_x]
set bus_low [lindex $bus_x [expr {[llength $bus_x] / 10}]]
set bus_high [lindex $bus_x [expr {9 * [llength $bus_x] / 10}]]

set file [open $reports/placed_summary.txt w]
foreach {key value} [list \
    setup_wns_ps [format %.1f $setup] setup_tns_ps [format %.1f $tns] \
    hold_wns_ps [format %.1f $hold] topk_loop_slack_ps [format %.1f $loop_slack] \
    cells $cells cell_area_um2 [format %.1f $cell_area] tap_area_um2 [format %.1f $tap_area] \
    macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f $utilization] \
    rvt_pct [format %.1f [expr {100.0 * $vt(RVT) / $cells}]] \
    lvt_pct [format %.1f [expr {100.0 * $vt(LVT) / $cells}]] \
    slvt_pct [format %.1f [expr {100.0 * $vt(SLVT) / $cells}]] \
    bus_flops [llength $bus_x] bus_x_p10_um [format %.1f $bus_low] bus_x_p90_um [format %.1f $bus_high]] {
  puts $file "$key $value"
  puts "place_report: $key $value"
}
close $file

# DEF of the placed partition for the early checks and the picture
write_def $::env(PART_BUILD)/ecr_partition_placed.def

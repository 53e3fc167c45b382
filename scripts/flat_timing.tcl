# Flat timing of the top with its partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORTS)
set tag ${mode}_$corner
file mkdir $report_dir

proc result {key value} {
  puts "flat: $::mode $::corner $key $value"
}
proc ps {value} {
  format %.1f $value
}
proc require {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "flat: missing $what '$path'"
  }
  puts "note: $what $path of [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
  return $path
}

# Check every input before the long reads
set libs $::env(FLAT_LIBS)
if {![llength $libs]} {
  error "flat: missing libraries"
}
foreach lib $libs {
  require $lib library
  if {[string match *ecr_partition* [file tail $lib]]} {
    error "flat: $lib is the partition's own view, which would hide its netlist"
  }
}
set top_netlist [require $::env(FLAT_TOP_NETLIST) "top netlist"]
set part_netlist [require $::env(FLAT_PART_NETLIST) "partition netlist"]
set top_spef [require $::env(FLAT_TOP_SPEF) "top parasitics"]
set part_spef [require $::env(FLAT_PART_SPEF) "partition parasitics"]
set sdc_files $::env(FLAT_SDC)
foreach sdc $sdc_files {
  require $sdc constraints
}

# Read one corner and link the partition netlist under each instance
foreach lib $libs {
  read_liberty $lib
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design ecr_router
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "ecr_partition"} {
    lappend partitions [get_full_name $cell]
  }
}
if {[lsort $partitions] ne {u_part0 u_part1 u_part2 u_part3}} {
  error "flat: expected u_part0 to u_part3 as ecr_partition, found '$partitions'"
}
result instances [llength [get_cells -hierarchical *]]

# Read the top's parasitics, then the partition's once per instance
read_spef $top_spef
foreach part $partitions {
  read_spef -path $part $part_spef
}

# Count the loaded nets that the parasitics leave out
# Adders' unused outputs drive nothing and have no parasitics, so only
# drivers with a load count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: unparsed parasitic annotation report:\n$annotation"
}
set unannotated 0
set found 0
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found [0-9]+ (unannotated|partially)} $name -> section]} continue
  if {$name eq "" || $section ne "unannotated"} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat: unparsed line of the parasitic annotation report: '$line'"
  }
  incr found
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    incr unannotated
  }
}
if {$found != $listed} {
  error "flat: the annotation report counts $listed drivers and lists $found"
}
result unannotated_drivers $unannotated
result partially_annotated_drivers $partial

# Read the constraints as the sign-off does behind a built tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Refuse a second corner, which would mix generated clocks' latencies
if {[info commands sta::scenes] ne ""} {
  set corners [sta::scenes]
} else {
  set corners [sta::corners]
}
if {[llength $corners] != 1} {
  error "flat: [llength $corners] corners loaded, one expected"
}

# Time the worst paths overall and across the partition boundary
set boundary [get_pins -of_objects [get_cells $partitions]]
proc endpoints {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  return "$start -> $finish"
}
set register_cells [all_registers -cells]
foreach {check side} {setup max hold min} {
  set worst [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  set crossing [find_timing_paths -path_delay $side -through $boundary -sort_by_slack -group_path_count 1]
  set internal [find_timing_paths -path_delay $side -from $register_cells -to $register_cells -sort_by_slack -group_path_count 1]
  if {![llength $worst] || ![llength $crossing] || ![llength $internal]} {
    error "flat: no $check path found"
  }
  set worst [lindex $worst 0]
  set crossing [lindex $crossing 0]
  set internal [lindex $internal 0]
  result ${check}_wns_ps [ps [get_property $worst slack]]
  result ${check}_tns_ps [ps [sta::total_negative_slack -$side]]
  result ${check}_worst_path [endpoints $worst]
  result ${check}_cross_wns_ps [ps [get_property $crossing slack]]
  result ${check}_cross_worst_path [endpoints $crossing]
  result ${check}_register_wns_ps [ps [get_property $internal slack]]
  result ${check}_register_worst_path [endpoints $internal]
  report_checks -path_delay $side -group_path_count 10 -digits 1 > $report_dir/${tag}_$check.txt
  report_checks -path_delay $side -through $boundary -group_path_count 10 -digits 1 > $report_dir/${tag}_${check}_cross.txt
}

# Find the worst paths that stay inside each partition, to compare with its own run
foreach part $partitions {
  set registers {}
  foreach cell $register_cells {
    if {[string match $part/* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {![llength $registers]} {
    error "flat: no registers found in $part"
  }
  foreach {check side} {setup max hold min} {
    set inside [find_timing_paths -path_delay $side -from $registers -to $registers -sort_by_slack -group_path_count 1]
    if {![llength $inside]} {
      puts "note: no $check path inside $part"
      continue
    }
    result ${part}_${check}_wns_ps [ps [get_property [lindex $inside 0] slack]]
  }
}

# Measure the shift phases by the rising clock arrival at every flop
# The midpoint of early and late arrival takes the derates out, and the
# arrival keeps the phase's edge, so adjacent means should lie 2.5 ns apart.
proc spread {prefix values} {
  result ${prefix}_flops [llength $values]
  if {![llength $values]} return
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  result ${prefix}_min_ps [ps $low]
  result ${prefix}_max_ps [ps $high]
  result ${prefix}_mean_ps [ps [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  result ${prefix}_skew_ps [ps [expr {$high - $low}]]
}

if {$mode eq "shift"} {
  foreach phase {0 1 2 3} {
    set arrivals($phase) {}
    set early($phase) {}
    set late($phase) {}
  }
  set top_arrivals {}
  set part0_arrivals {}
  set divider 0
  set unclocked 0
  set misplaced 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref]} continue
    set name [get_full_name $pin]
    set home 0
    set in_top [expr {![regexp {^u_part([0-3])/} $name -> home]}]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} {
      incr unclocked
      if {$unclocked <= 10} {
        puts "note: no clock reaches $name"
      }
      continue
    }
    if {$in_top && $clocks eq "test_clk" && [string match u_shift_divider.* $name]} {
      incr divider
      continue
    }
    if {$clocks ne "shift_clk$home"} {
      incr misplaced
      if {$misplaced <= 10} {
        puts "note: $name takes '$clocks', expected shift_clk$home"
      }
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max]} {
      error "flat: no rising arrival at $name"
    }
    set arrival [expr {($min + $max) / 2.0}]
    lappend arrivals($home) $arrival
    lappend early($home) $min
    lappend late($home) $max
    if {$in_top} {
      lappend top_arrivals $arrival
    } elseif {$home == 0} {
      lappend part0_arrivals $arrival
    }
  }
  result divider_flops $divider
  result unclocked_flops $unclocked
  result misplaced_flops $misplaced

  # Report count, spread and mean of each phase
  foreach phase {0 1 2 3} {
    spread phase$phase $arrivals($phase)
    if {![llength $arrivals($phase)]} continue
    set low($phase) [tcl::mathfunc::min {*}$arrivals($phase)]
    set high($phase) [tcl::mathfunc::max {*}$arrivals($phase)]
    set mean($phase) [expr {[tcl::mathop::+ {*}$arrivals($phase)] / double([llength $arrivals($phase)])}]
    set clock [lindex [get_clocks shift_clk$phase] 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    result phase${phase}_latency_mean_ps [ps [expr {$mean($phase) - $edge}]]
    set derated [expr {[tcl::mathfunc::max {*}$late($phase)] - [tcl::mathfunc::min {*}$early($phase)]}]
    result phase${phase}_skew_derated_ps [ps $derated]
  }

  # Split phase 0 into the top's flops and partition 0's
  spread phase0_top $top_arrivals
  spread phase0_part0 $part0_arrivals

  # Report the spacing of adjacent phases, by means and by the worst pair
  # Phase 0's next pulse comes one shift period on, which closes the round.
  set shift_period [get_property [get_clocks shift_clk0] period]
  foreach {first second wrap} {0 1 0 1 2 0 2 3 0 3 0 1} {
    if {![info exists mean($first)] || ![info exists mean($second)]} continue
    set offset [expr {$wrap * $shift_period}]
    set label $first$second
    result spacing_${label}_ps [ps [expr {$mean($second) + $offset - $mean($first)}]]
    result spacing_${label}_low_ps [ps [expr {$low($second) + $offset - $high($first)}]]
    result spacing_${label}_high_ps [ps [expr {$high($second) + $offset - $low($first)}]]
  }
}
result finished 1

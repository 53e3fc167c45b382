# Timing repair on the routed top

# Load the corners
# Capture mode has no generated clock, so its two corners keep apart in one
# session. Shift mode takes one corner a session, because with both loaded
# the phases, which are generated clocks, take the slow corner's latency up
# to the divider at the fast corner too.
if {$::env(ECO_STEP) in {shift phases phase_arrivals setup port_budget port_hold}} {
  set corners [list $::env(ECO_CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)

# Read the wires as sign-off extracts them, then the constraints
# The make rule extracts each step's DEF in a session of its own, because
# the router's own extraction reads other wires. The port budgets take their
# reference register from the clock arrivals as the constraints are read, so
# the wires come first, as in sign-off. Read the other way round, the budgets
# count from a register chosen on bare pins, and port hold at FF read 3.6 ps
# better than sign-off's.
set platform $::env(PLATFORM_DIR)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps (%d ends), hold %.1f ps (%d ends)" $label \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min]]
}
report_slack before

# Input-port ends: flop pins that an input other than a clock reaches
proc port_ends {} {
  set ends {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend ends $pin
    }
  }
  return $ends
}

# Rising arrival at a partition's shift clock pin after its phase's edge
proc pin_arrival {phase} {
  with_output_to_variable text [list report_arrival -digits 3 u_part$phase/shift_clk]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no rising clock arrival at u_part$phase/shift_clk"
  }
  set edge [sta::time_sta_ui [[sta::find_clock shift_clk$phase] time rise]]
  expr {($early + $late) / 2.0 - $edge}
}

# Note the shift phases' pin arrivals at SS for the spacing step at FF
if {$::env(ECO_STEP) eq "phase_arrivals"} {
  set file [open $::env(ECO_PHASE_FILE) w]
  foreach phase {0 1 2 3} {
    puts $file "$phase [pin_arrival $phase]"
    puts [format "eco: shift_clk%d pin at %.1f ps after its edge" $phase [pin_arrival $phase]]
  }
  close $file
  exit
}

# Note each input-port end's setup slack at SS, as sign-off sets the budgets
# A session of this corner alone picks the budgets' reference register as
# sign-off does. The hold step at FF reads the file.
if {$::env(ECO_STEP) eq "port_budget"} {
  set file [open $::env(ECO_SLACK_FILE) a]
  set count 0
  foreach pin [port_ends] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e6} {
      puts $file "[get_full_name $pin] $slack"
      incr count
    }
  }
  close $file
  puts "eco: setup slack of $count input-port ends at SS noted in $::env(ECO_SLACK_FILE)"
  exit
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_RUN)_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_RUN)_hold_before.rpt

# Bar the flow's cells, the HB hold cells too
# At SS an HB cell takes about 3.5 times its delay at FF, a buffer about 2.6
# times, and the port paths that need hold delay at FF are short of setup at
# SS.
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}

# Note each cell's master before the repair
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on extracted wires
remove_fillers
source $platform/fastroute.tcl
global_route -start_incremental
if {$::env(ECO_STEP) eq "capture"} {
  # Repair slew and load on the test nets too
  # Case analysis holds scan_en and test_mode constant in every mode, so
  # repairs before this stage left their nets alone, and sign-off still
  # holds them to the slew limit.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  report_slack "after the design repair"

  # Repair setup, then hold even where setup suffers, then setup again
  # The setup margin covers the port budgets' reference register, which a
  # session of one corner, as in sign-off, picks apart from this one.
  repair_timing -setup -setup_margin 15
  report_slack "after setup repair"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
  report_slack "after hold repair"
  repair_timing -setup -setup_margin 15
  report_slack "after the second setup repair"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
  report_slack "after the second hold repair"
} elseif {$::env(ECO_STEP) eq "setup"} {
  # Repair setup against the port budgets' reference of a session of one corner
  # A larger margin here, where FF is not loaded, resized cells on paths that
  # then missed hold at FF by up to 10 ps, and repairing setup here ahead of
  # the repair at both corners left 40 ps to mend.
  repair_timing -setup -setup_margin 2
  report_slack "after setup repair"
} elseif {$::env(ECO_STEP) eq "port_hold"} {
  # Delay input-port ends short of the hold margin, one buffer at a time
  # Each buffer drives its end alone, so no other end's setup moves. A buffer
  # takes about 2.6 times its FF delay at SS, at least 15 ps at FF, and 3 ps
  # of setup are kept in hand. An end whose setup at SS can't pay for the
  # next buffer is left as it is. The stock hold repair put 14 buffers on
  # three ends that needed 0.5 ps, partly on shared nets, and broke setup at
  # SS by 70 ps on a neighbour.
  set setup_slack {}
  set file [open $::env(ECO_SLACK_FILE)]
  while {[gets $file line] >= 0} {
    lassign $line pin slack
    if {![dict exists $setup_slack $pin] || $slack < [dict get $setup_slack $pin]} {
      dict set setup_slack $pin $slack
    }
  }
  close $file
  set margin $::env(ECO_HOLD_MARGIN)
  set repaired 0
  set refused 0
  set buffers {}
  foreach pin [port_ends] {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $margin} continue
    set setup [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] : 0.0}]
    set added 0.0
    set count 0
    while {$slack < $margin && $count < 3 && $setup >= 2.6 * ($added + 15.0) + 3.0} {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      lappend buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name port_hold -net_name port_hold_net]
      set before $slack
      set slack [get_property $pin slack_min]
      set added [expr {$added + max($slack - $before, 15.0)}]
      incr count
    }
    if {$slack < $margin} {
      incr refused
      puts [format "eco: %s left at %.1f ps of hold, %.1f ps of setup at SS" $name $slack $setup]
    } else {
      incr repaired
    }
  }
  if {[llength $buffers]} {
    set_dont_touch $buffers
  }
  puts "eco: $repaired input-port ends delayed by [llength $buffers] buffers, $refused left as they are"
  report_slack "after hold repair"
} elseif {$::env(ECO_STEP) eq "phases"} {
  # Delay phases 1 to 3 at their partition pins toward phase 0's pin
  # Partition 0's pin is matched to the top's registers on phase 0 after the
  # tree, so a phase whose pin is as late as partition 0's puts its flops
  # one phase after phase 0's. The routes of phases 1 to 3 are shorter. The
  # delay buffers grow by about twice their FF delay at SS, and phase 0's
  # route by less, so the count is the one that leaves the smaller of the
  # two corners' misses, with SS read from the step before.
  set slow_arrival {}
  set file [open $::env(ECO_PHASE_FILE)]
  while {[gets $file line] >= 0} {
    lassign $line phase arrival
    dict set slow_arrival $phase $arrival
  }
  close $file
  set ratio $::env(ECO_PHASE_SLOW_RATIO)
  set target [pin_arrival 0]
  puts [format "eco: partition 0 pin at %.1f ps after its edge at FF, %.1f at SS" \
    $target [dict get $slow_arrival 0]]
  set delays {}
  foreach phase {1 2 3} {
    set fast_miss [expr {$target - [pin_arrival $phase]}]
    set slow_miss [expr {[dict get $slow_arrival 0] - [dict get $slow_arrival $phase]}]
    set step 10.0
    set count 0
    lassign [[[$block findInst u_part$phase] findITerm shift_clk] getAvgXY] found x y
    while {$count < 32 && max(abs($fast_miss - $step), abs($slow_miss - $ratio * $step))
           < max(abs($fast_miss), abs($slow_miss))} {
      incr count
      set before [pin_arrival $phase]
      lappend delays [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins u_part$phase/shift_clk] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 2.0}]] \
        -buffer_name shift_clk${phase}_delay -net_name shift_clk${phase}_delay_net]
      set step [expr {[pin_arrival $phase] - $before}]
      set fast_miss [expr {$fast_miss - $step}]
      set slow_miss [expr {$slow_miss - $ratio * $step}]
    }
    puts [format "eco: shift_clk%d %d delay buffers, pin %.1f ps early at FF and about %.1f at SS" \
      $phase $count $fast_miss $slow_miss]
  }
  if {[llength $delays]} {
    set_dont_touch $delays
  }
} else {
  # Repair the scan paths, the ports and the partition pins only
  source $::env(PROJECT_ROOT)/flow/ecr_router/scan_ends.tcl
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  report_slack "after hold repair"
}

# Place only what the repair added or resized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] cells added or resized"

# Route again every net of a changed cell
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_RUN)_drc.rpt -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
write_def $::env(ECO_DEF)
puts "eco: wrote $::env(ECO_OUT) and its DEF"

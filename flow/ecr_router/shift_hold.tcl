# Shift-mode hold, one corner

# Load one corner only
# With both corners loaded, the phases, which are generated clocks, take the
# slow corner's latency up to the divider at the fast corner too, and hold
# repair then pads paths that meet hold.
foreach lib $::env(SHIFT_HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(SHIFT_HOLD_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Clock partition 0 with the top's registers in shift mode
# Phase 0 clocks the top's registers through the core clock mux and tree, and
# partition 0 through its shift_clk pin, so that pin must lead the registers
# by the partition's insertion delay, which the fast view gives as the
# max_clock_tree_path of shift_clk. A late pin is met by delay buffers in
# front of the mux's phase 0 input, which no other mode uses, and an early
# one by delay buffers at the pin. The match is made at FF, where hold binds:
# the route to the pin is long, so its wires keep about 77% of their SS delay
# at FF against 44% for the trees, and a match at SS left partition 0 over
# 100 ps late at FF. Phases 1 to 3 are spaced from phase 0 in the routed
# repair, on extracted wires.
if {$::env(SHIFT_HOLD_STEP) eq "phases"} {
  proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "shift_hold: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
  }
  proc register_mean {} {
    set samples {}
    set index 0
    foreach pin [all_registers -clock shift_clk0 -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
      if {[string match u_shift_divider* [get_full_name $cell]]} continue
      if {[incr index] % 16 == 0} {
        lappend samples [rising_arrival [get_full_name $pin]]
      }
    }
    expr {[tcl::mathop::+ {*}$samples] / double([llength $samples])}
  }
  proc pin_arrival {phase} {
    set edge [sta::time_sta_ui [[sta::find_clock shift_clk$phase] time rise]]
    expr {[rising_arrival u_part$phase/shift_clk] - $edge}
  }
  set lib [lsearch -inline $::env(SHIFT_HOLD_LIBS) *ecr_partition_FF.lib]
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first max_clock_tree_path $text [string first {pin("shift_clk")} $text]]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> insertion]} {
    error "shift_hold: no insertion delay for shift_clk in $lib"
  }
  set block [ord::get_db_block]
  set mean [register_mean]
  set lead [pin_arrival 0]
  puts [format "shift_hold: phase 0 registers at %.1f ps, partition 0 pin at %.1f ps, insertion %.1f ps" \
    $mean $lead $insertion]

  # Find the mux input that phase 0 drives
  set gate [$block findInst "u_shift_divider.g_phase\\\[0\\\].u_phase_gate.u_icg"]
  set mux_input ""
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$term getInst] getName] eq "u_core_clock_mux.u_mux"} {
      set mux_input "u_core_clock_mux.u_mux/[[$term getMTerm] getName]"
    }
  }
  if {$mux_input eq ""} {
    error "shift_hold: phase 0 drives no input of u_core_clock_mux.u_mux"
  }

  # Delay the registers or the pin
  set delays {}
  set count 0
  while {$lead + $insertion > $mean + 5.0 && $count < 24} {
    incr count
    lassign [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getAvgXY] found x y
    lappend delays [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $mux_input] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name shift_clk0_mux_delay -net_name shift_clk0_mux_delay_net]
    estimate_parasitics -placement
    set mean [register_mean]
  }
  puts [format "shift_hold: %d delay buffers at the core mux, registers at %.1f ps" $count $mean]
  set count 0
  lassign [[[$block findInst u_part0] findITerm shift_clk] getAvgXY] found x y
  while {$lead + $insertion < $mean - 5.0 && $count < 24} {
    incr count
    lappend delays [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins u_part0/shift_clk] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 2.0}]] \
      -buffer_name shift_clk0_delay -net_name shift_clk0_delay_net]
    estimate_parasitics -placement
    set lead [pin_arrival 0]
  }
  puts [format "shift_hold: %d delay buffers at partition 0, pin at %.1f ps" $count $lead]
  foreach phase {1 2 3} {
    puts [format "shift_hold: shift_clk%d pin at %.1f ps after its edge" $phase [pin_arrival $phase]]
  }
  if {[llength $delays]} {
    set_dont_touch $delays
    detailed_placement
    check_placement -verbose
  }
  write_db $::env(SHIFT_HOLD_OUT)
  exit
}

# Repair the scan paths only
source $::env(PROJECT_ROOT)/flow/ecr_router/scan_ends.tcl

# Bar the flow's cells, the HB hold cells aside
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    if {![string match HB*xp67_ASAP7_75t_* [get_name $cell]]} {
      set_dont_use $cell
    }
  }
}

# Repair hold
set corner $::env(SHIFT_HOLD_STEP)
puts [format "shift_hold: %s before repair, hold %.1f ps, %d ends failing" $corner \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]
report_checks -path_delay min -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/4_2_shift_hold_${corner}_before.rpt
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift_hold: %s after repair, hold %.1f ps, %d cells added" $corner \
  [sta::worst_slack -min] [expr {[llength [[ord::get_db_block] getInsts]] - $before}]]
report_checks -path_delay min -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/4_2_shift_hold_${corner}_after.rpt

write_db $::env(SHIFT_HOLD_OUT)

# Clock tree repair

set block [ord::get_db_block]

# Time the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts_repair: no rising clock arrival at $pin in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# How far each SRAM group's clock runs ahead of the registers that write it, in ps
proc group_leads {corner} {
  set leads {}
  foreach group $::sram_groups {
    set offsets {}
    foreach ram [dict get $group rams] {
      set writers [mean [lmap pin [dict get $::sram_writers $ram] {clock_arrival $pin $corner}]]
      lappend offsets [expr {$writers - [clock_arrival $ram/clk $corner]}]
    }
    lappend leads [mean $offsets]
  }
  return $leads
}

# Find the registers that write each SRAM
set ::sram_writers {}
foreach entry $::sram_clock_pins {
  lassign $entry ram gate
  set inputs [get_pins -of_objects [get_cells $ram] -filter "direction == input && name != clk"]
  set clocks {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start name] eq "CLK"} {
      lappend clocks [get_full_name $start]
    }
  }
  if {![llength $clocks]} {
    error "cts_repair: no register writes $ram"
  }
  dict set ::sram_writers $ram [lsort -unique $clocks]
}

# Group the SRAMs by clock gate and side of the die
# A gate drives SRAMs on both sides of the strip, up to 190 um apart. Each
# side gets its own copy of the gate beside its SRAMs, with the same enable
# and test enable, so every SRAM sees the same gated clock.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set groups {}
foreach entry $::sram_clock_pins {
  lassign $entry ram gate
  lassign [[[$block findInst $ram] findITerm clk] getAvgXY] found x y
  dict lappend groups [list $gate [expr {$x < $middle ? "west" : "east"}]] [list $ram $x $y]
}

set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set ::sram_groups {}
set used_gates {}
foreach key [lsort [dict keys $groups]] {
  lassign $key gate_name side
  set original [$block findInst $gate_name]
  set xs {}
  set ys {}
  foreach member [dict get $groups $key] {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys])}]
  set label [string map {. _ \\ {} [ {} ] {}} $gate_name]_$side

  # Reuse the gate for its first side and copy it for the second
  if {$gate_name ni $used_gates} {
    lappend used_gates $gate_name
    set gate $original
    [$gate findITerm CLK] disconnect
    set gate_net [[$gate findITerm GCLK] getNet]
  } else {
    set gate [odb::dbInst_create $block [$original getMaster] sram_gate_$label]
    [$gate findITerm ENA] connect [[$original findITerm ENA] getNet]
    [$gate findITerm SE] connect [[$original findITerm SE] getNet]
    set gate_net [odb::dbNet_create $block sram_clock_$label]
    $gate_net setSigType CLOCK
    [$gate findITerm GCLK] connect $gate_net
  }

  # Sharpen the gate's clock with a buffer beside it
  set driver [odb::dbInst_create $block $tap_master sram_clock_root_$label]
  set driver_net [odb::dbNet_create $block sram_clock_root_${label}_net]
  $driver_net setSigType CLOCK
  [$driver findITerm Y] connect $driver_net
  [$gate findITerm CLK] connect $driver_net
  foreach inst [list $gate $driver] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Drive each SRAM clock pin from a buffer at the pin
  set rams {}
  foreach member [dict get $groups $key] {
    lassign $member ram ram_x ram_y
    set name sram_clock_tap_${label}_[llength $rams]
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $gate_net
    [$tap findITerm Y] connect $tap_net
    [[$block findInst $ram] findITerm clk] connect $tap_net
    $tap setLocation $ram_x $ram_y
    $tap setPlacementStatus PLACED
    lappend rams $ram
  }
  lappend ::sram_groups [dict create driver $driver x $x y $y rams $rams label $label]
}
global_connect
puts "cts_repair: [llength $::sram_groups] SRAM clock groups on [llength $used_gates] gates"

# Nets of a clock tree by depth
# The tree holds buffers and pairs of inverters. Every net behind them
# counts, a leaf net too, but only nets of the clock's own polarity are
# offered.
proc tree_levels {root} {
  set levels {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    set level {}
    set below {}
    foreach entry $nets {
      lassign $entry net inverted
      if {!$inverted} {
        lappend level $net
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend below [list [[[$load getInst] getFirstOutput] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} [$master getName]]} {
          lappend below [list [[[$load getInst] getFirstOutput] getNet] [expr {!$inverted}]]
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $below
  }
  return $levels
}

# Net of a level whose driver is nearest to a point
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc clock_group {group net} {
  set pin [[dict get $group driver] findITerm A]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

# Clock each group from the tree net that leaves it 50 ps ahead
# The trunk's steps are too coarse (one took 190 ps), so each group is first
# hung on the first level, which gives the delay of its own branch. It then
# moves to the net of the tree within 80 um that arrives latest while still
# leaving it at least 50 ps ahead at the slow corner, and buffers in front of
# its driver take up the rest. The fast corner runs the tree at about half the
# delay, so the SRAMs lead there by less.
set root_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
set candidates [concat {*}[tree_levels $root_net]]
set reach [expr {80 * [$block getDefUnits]}]
foreach group $::sram_groups {
  clock_group $group [nearest_net [lindex $candidates 0] [dict get $group x] [dict get $group y]]
}
estimate_parasitics -placement

proc driver_pin {net} {
  set driver [$net getFirstOutput]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc group_lead {group corner} {
  set offsets {}
  foreach ram [dict get $group rams] {
    set writers [mean [lmap pin [dict get $::sram_writers $ram] {clock_arrival $pin $corner}]]
    lappend offsets [expr {$writers - [clock_arrival $ram/clk $corner]}]
  }
  return [mean $offsets]
}

# Pick the latest net that is early enough
foreach group $::sram_groups lead [group_leads slow] {
  set net [[[dict get $group driver] findITerm A] getNet]
  set sram_arrival [mean [lmap ram [dict get $group rams] {clock_arrival $ram/clk slow}]]
  set branch [expr {$sram_arrival - [clock_arrival [driver_pin $net] slow]}]
  set target [expr {$sram_arrival + $lead - 50.0 - $branch}]
  set best $net
  set best_arrival ""
  foreach candidate $candidates {
    lassign [[$candidate getFirstOutput] getAvgXY] found x y
    if {abs($x - [dict get $group x]) + abs($y - [dict get $group y]) > $reach} continue
    set arrival [clock_arrival [driver_pin $candidate] slow]
    if {$arrival <= $target && ($best_arrival eq "" || $arrival > $best_arrival)} {
      set best $candidate
      set best_arrival $arrival
    }
  }
  clock_group $group $best
}
estimate_parasitics -placement
puts "cts_repair: SRAM groups on the tree: slow\
  [join [lmap lead [group_leads slow] {format %.1f $lead}] /] ps ahead"

# Delay each group to about 50 ps ahead
# The delay buffers stand halfway between the tree net's driver and the
# group, since a tree net up to 80 um long, loaded at its far end, broke the
# slew limit at SS.
set delay_buffers {}
foreach group $::sram_groups {
  set driver [dict get $group driver]
  set tree_driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  lassign [$tree_driver getLocation] tree_x tree_y
  set location [list [expr {([dict get $group x] + $tree_x) / 2000.0}] \
    [expr {([dict get $group y] + $tree_y) / 2000.0}]]
  set count 0
  while {[group_lead $group slow] > 60.0 && $count < 12} {
    incr count
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins [$driver getName]/A] \
      -location $location -buffer_name sram_clock_delay_[dict get $group label]_$count \
      -net_name sram_clock_delay_[dict get $group label]_${count}_net]
    lappend delay_buffers $buffer
    estimate_parasitics -placement
  }
  puts [format "cts_repair: SRAM group %s on %d delay buffers, %.1f ps ahead at slow" \
    [dict get $group label] $count [group_lead $group slow]]
}

foreach group $::sram_groups {
  set driver [dict get $group driver]
  foreach term [[[$driver findITerm Y] getNet] getITerms] {
    set_dont_touch [get_cells [[$term getInst] getName]]
  }
}
foreach inst [$block getInsts] {
  if {[string match sram_clock_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match sram_clock_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Bring the partition clock pins early by the partition's insertion delay
# The slow view gives that delay as the mean of the min_clock_tree_path and
# max_clock_tree_path of core_clk: the maximum alone runs to the partition's
# SRAM clocks, 45 ps past its flops' mean (run part-r04). Each
# pin is fed from the clock port by its own chain of buffers, evenly spaced,
# and then delayed until its arrival plus that delay reaches the mean arrival
# at the top's registers at the slow corner, so that the flops on both sides
# of every partition port are clocked together. The branches use LVT BUFx16f
# about every 60 um, the first beside the port: BUFx12f RVT every 90 um took
# 257 ps at SS to the far partitions, which held the top's registers late.
proc insertion_delay {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  set values {}
  foreach path {min_clock_tree_path max_clock_tree_path} {
    set at [string first $path $text $start]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
      error "cts_repair: no $path for core_clk in $lib"
    }
    lappend values $value
  }
  return [mean $values]
}
set part_lib [lsearch -inline $::env(SLOW_LIB_FILES) *ecr_partition_SS.lib]
set insertion [insertion_delay $part_lib]

# Branch from the port to each partition pin
set port_net [$block findNet $::partition_clock_net]
set port_pin [lindex [$port_net getBTerms] 0]
set port_box [[lindex [$port_pin getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set branch_cells {}
foreach phase {0 1 2 3} {
  set sink [[$block findInst u_part$phase] findITerm core_clk]
  lassign [$sink getAvgXY] found pin_x pin_y
  set length [expr {(abs($pin_x - $port_x) + abs($pin_y - $port_y)) / 1000.0}]
  set steps [expr {max(1, int(ceil($length / 60.0)))}]
  set driven $port_net
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step - 1) / $steps}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] part${phase}_clock_branch_$step]
    $buffer setLocation [expr {int($port_x + $share * ($pin_x - $port_x))}] [expr {int($port_y + $share * ($pin_y - $port_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driven
    set driven [odb::dbNet_create $block part${phase}_clock_branch_${step}_net]
    $driven setSigType CLOCK
    [$buffer findITerm Y] connect $driven
    lappend branch_cells $buffer
  }
  $sink connect $driven
  puts [format "cts_repair: u_part%d clock pin on a branch of %d buffers over %.0f um" $phase $steps $length]
}
detailed_placement
estimate_parasitics -placement

set samples {}
set index 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  if {[incr index] % 16 == 0} {
    lappend samples [clock_arrival [get_full_name $pin] slow]
  }
}
set register_mean [mean $samples]
puts [format "cts_repair: registers at %.1f ps on average at slow, partition insertion %.1f ps" \
  $register_mean $insertion]

# Match each partition to the top's registers that it trades data with
# Gated branches of the tree run up to 100 ps past the registers' mean, and
# the control and merge registers that talk to the partitions lie there:
# matched to the mean of all registers, flat timing missed setup into
# partition 3 by 61 ps and hold out of partition 0 by 35 ps at SS.
proc neighbour_mean {phase} {
  set inputs [get_pins u_part$phase/* -filter "direction == input"]
  set outputs [get_pins u_part$phase/* -filter "direction == output"]
  set clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin name] eq "CLK"} {
      lappend clocks $pin
    }
  }
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro]} {
      lappend clocks {*}[get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  set samples {}
  set index 0
  foreach pin [lsort -unique [lmap pin $clocks {get_full_name $pin}]] {
    if {[incr index] % 4 == 0} {
      lappend samples [clock_arrival $pin slow]
    }
  }
  if {![llength $samples]} {
    error "cts_repair: no top register trades data with u_part$phase"
  }
  puts [format "cts_repair: u_part%d trades data with %d top registers, at %.1f ps on average at slow" \
    $phase $index [mean $samples]]
  return [mean $samples]
}
foreach phase {0 1 2 3} {
  puts [format "cts_repair: u_part%d clock pin at %.1f ps at slow before delay" \
    $phase [clock_arrival u_part$phase/core_clk slow]]
}
set part_delays {}
foreach phase {0 1 2 3} {
  set pin u_part$phase/core_clk
  lassign [[[$block findInst u_part$phase] findITerm core_clk] getAvgXY] found x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 2.0}]]
  set count 0
  set target [neighbour_mean $phase]
  while {[clock_arrival $pin slow] + $insertion < $target - 5.0 && $count < 16} {
    incr count
    lappend part_delays [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $pin] \
      -location $location -buffer_name part${phase}_clock_delay -net_name part${phase}_clock_delay_net]
    estimate_parasitics -placement
  }
  puts [format "cts_repair: u_part%d clock pin on %d delay buffers, at %.1f ps at slow" \
    $phase $count [clock_arrival $pin slow]]
}
set_dont_touch [get_cells [lmap cell $branch_cells {$cell getName}]]
if {[llength $part_delays]} {
  set_dont_touch $part_delays
}

# Route the shift phases to their partitions
# The constraints of this stage hold the phases at 0, so the tree builder
# leaves them alone. Each phase gets a BUFx12f every 40 um or so, evenly
# spaced from its gate to its partition pin. On fewer, longer wires the route
# ran at 77% of its SS delay at FF, against 44% for the core tree and the
# partition, and phase 0 then reached partition 0 about 70 ps late at FF.
# The shift-mode stage after the tree matches the four arrivals.
set phase_chain {}
foreach phase {0 1 2 3} {
  set gate [$block findInst "u_shift_divider.g_phase\\\[$phase\\\].u_phase_gate.u_icg"]
  lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
  set sink [[$block findInst u_part$phase] findITerm shift_clk]
  lassign [$sink getAvgXY] found pin_x pin_y
  set load [get_pins u_part$phase/shift_clk]
  set length [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / 1000.0}]
  set phase_buffers [expr {max(3, int(ceil($length / 40.0)))}]
  for {set step $phase_buffers} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($phase_buffers + 1)}]
    set x [expr {($gate_x + $share * ($pin_x - $gate_x)) / 1000.0}]
    set y [expr {($gate_y + $share * ($pin_y - $gate_y)) / 1000.0}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $load -location [list $x $y] \
      -buffer_name shift_clk${phase}_buf$step -net_name shift_clk${phase}_net$step]
    lappend phase_chain $buffer
    set load [get_pins -of_objects $buffer -filter "direction == input"]
  }
  puts [format "cts_repair: shift_clk%d on %d buffers over %.0f um to u_part%d" $phase $phase_buffers $length $phase]
}
set_dont_touch $phase_chain
estimate_parasitics -placement


# Free the HB hold cells
# The platform's *xp* pattern bars them, and they give the most delay for
# their area in hold repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Read the constraints again, so the port budgets follow the tree
read_sdc $::env(TOP_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at both corners
# Hold waits for the routed wires (eco.tcl): on estimated wires it padded port
# paths by 20 to 30 ps more than they need at FF, and that costs about three
# times as much at SS, where the port paths are short of setup.
repair_timing -setup -setup_margin 0 -repair_tns 100

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the SRAM leads after repair
foreach corner {slow fast} {
  puts "cts_repair: SRAM groups ahead of their writers at $corner:\
    [lmap lead [group_leads $corner] {format %.1f $lead}] ps"
}

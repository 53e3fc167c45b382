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

# How far each SRAM clock runs ahead of the registers that write it, in ps
proc tap_offsets {corner} {
  lmap entry $::sram_writers {
    lassign $entry ram clocks
    expr {[mean [lmap pin $clocks {clock_arrival $pin $corner}]] - [clock_arrival $ram/clk $corner]}
  }
}

# Find the registers that write each SRAM
set tree_root [lindex $::sram_clock_pins 0 1]
set ::sram_writers {}
foreach entry $::sram_clock_pins {
  lassign $entry ram net
  if {$net ne $tree_root} {
    error "cts_repair: $ram is clocked from $net, not from $tree_root like the other SRAMs"
  }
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
  lappend ::sram_writers [list $ram [lsort -unique $clocks]]
}

# Inner nets of a clock tree by level
# Only nets that drive tree buffers alone count: a leaf net feeds registers.
proc tree_levels {root} {
  set levels {}
  set nets [list $root]
  while {[llength $nets]} {
    set inner {}
    set below {}
    foreach net $nets {
      set buffers {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [[$inst findITerm Y] getNet]
        }
      }
      if {[llength $buffers] && [llength $buffers] == [llength [$net getITerms]] - 1} {
        lappend inner $net
        lappend below {*}$buffers
      }
    }
    if {[llength $inner]} {
      lappend levels $inner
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

# Clone the bank clock gate for each side of the core
# The bank gate sits mid-core and its own tree reaches the SRAMs, up to
# 180 um away, no earlier than the registers that write them. A copy of the
# gate beside each SRAM group, clocked from an upper level of the root tree,
# brings the SRAM clocks as early as that level allows. Each copy takes the same enable and test
# enable, so the SRAMs see the same gated clock. A buffer beside each copy
# sharpens its clock, which cuts the gate's setup time by half.
set bank_gate [[[$block findNet $tree_root] getFirstOutput] getInst]
set enable_net [[$bank_gate findITerm ENA] getNet]

# Take the copies' test enable from the scan_en port buffer
# Their clock comes early, so the gating check leaves scan_en about 150 ps
# less than at the bank gate, and the end of the scan_en tree was 19 ps late.
set test_net [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach load [$test_net getITerms] {
  if {[$load isInputSignal]} {
    lappend port_loads $load
  }
}
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set test_net [[$port_buffer findITerm Y] getNet]
  }
}
puts "cts_repair: SRAM gate copies take their test enable from [$test_net getName]"

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
# Each SRAM pin gets a small buffer of its own. A BUFx12f there, at the end of
# a row beside the SRAM, drew enough current to drop VSS 3.9 mV, against the
# partition's 2.8 mV (sign-off drop check).
set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
array set side_pins {}
foreach entry $::sram_writers {
  set clock_pin [[$block findInst [lindex $entry 0]] findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  lappend side_pins([expr {$x < $middle ? "west" : "east"}]) [list $clock_pin $x $y]
}
# Place a tap 5 um into the rows from the SRAM's pin edge and 3 um below
# the pin. The rows' ends beside the SRAMs' top corners are far from a strap
# on the supply grid: a tap there dropped VSS 3.5 mV, against 2.8.
proc tap_location {x y} {
  set target [expr {$y - 3000}]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $target && $target < [$box yMax]} {
      set left [$box xMin]
      set right [$box xMax]
    }
  }
  if {![info exists left]} {
    error "cts_repair: no row at [expr {$target / 1000.0}] um for an SRAM clock tap"
  }
  set x [expr {$x < ($left + $right) / 2 ? max($x, $left) + 5000 : min($x, $right) - 5000}]
  list $x $target
}

set roots {}
foreach side [lsort [array names side_pins]] {
  set gate [odb::dbInst_create $block $gate_master sram_clock_gate_$side]
  set gate_net [odb::dbNet_create $block sram_clock_$side]
  $gate_net setSigType CLOCK
  set driver [odb::dbInst_create $block $root_master sram_clock_root_$side]
  set driver_net [odb::dbNet_create $block sram_clock_root_${side}_net]
  $driver_net setSigType CLOCK
  [$driver findITerm Y] connect $driver_net
  [$gate findITerm CLK] connect $driver_net
  [$gate findITerm ENA] connect $enable_net
  [$gate findITerm SE] connect $test_net
  [$gate findITerm GCLK] connect $gate_net
  set xs {}
  set ys {}
  foreach entry $side_pins($side) {
    lassign $entry clock_pin x y
    set name sram_clock_${side}_[llength $xs]
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $gate_net
    [$tap findITerm Y] connect $tap_net
    $clock_pin connect $tap_net
    $tap setLocation {*}[tap_location $x $y]
    $tap setPlacementStatus PLACED
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lappend roots [list $driver $x $y]
}
global_connect

# Try each level of the root tree as the clock of the copies
# The offset is judged at the slow corner. The fast corner runs the tree at
# about half the delay, so the SRAMs lead there by less.
set root_net [$block findNet clock_root_net]
set levels [tree_levels $root_net]

# Offer the root net itself even where the builder hung a gate on it
if {![llength $levels] || [lindex $levels 0 0] ne $root_net} {
  set levels [linsert $levels 0 [list $root_net]]
}
set best ""
set level_index 0
foreach level $levels {
  foreach root $roots {
    lassign $root inst x y
    set clock [$inst findITerm A]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect [nearest_net $level $x $y]
  }
  estimate_parasitics -placement
  set slow [tap_offsets slow]
  set fast [tap_offsets fast]
  set offset [mean $slow]
  puts [format "cts_repair: SRAM gates at root level %d: slow %.1f to %.1f ps ahead, fast %.1f to %.1f" \
    $level_index [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  if {$best eq "" || abs($offset - 50.0) < abs([lindex $best 1] - 50.0)} {
    set best [list $level_index $offset]
  }
  incr level_index
}

# Clock the copies as chosen and keep the branch from repair
set level_index [lindex $best 0]
foreach root $roots {
  lassign $root inst x y
  set clock [$inst findITerm A]
  $clock disconnect
  $clock connect [nearest_net [lindex $levels $level_index] $x $y]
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
estimate_parasitics -placement
puts "cts_repair: SRAM gates clocked from root level $level_index"

# Free the HB hold cells
# The platform's *xp* pattern bars them, and they give the most delay for
# their area in hold repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Read the constraints again, so the port budgets follow the tree
read_sdc $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the SRAM taps after repair
foreach corner {slow fast} {
  puts "cts_repair: SRAM clocks ahead of their writers at $corner:\
    [lmap offset [tap_offsets $corner] {format %.1f $offset}] ps"
}

# Floorplan and scan check

set failures 0
proc pass {name detail} {
  puts "PASS $name: $detail"
}
proc fail {name detail} {
  global failures
  incr failures
  puts "FAIL $name: $detail"
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Read the placed design and the level's expectations
# CHAINS, the stitch's chain listing, is needed where the level has chains.
foreach variable {DEF LEFS EXPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL setup: $variable is not set"
    exit 1
  }
}
source $::env(EXPECT)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: [$block getName] from $::env(DEF)"

# Cells, macros and utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller]} {
    continue
  } else {
    lappend cells $inst
  }
  set used [expr {$used + $area}]
}
set utilization [expr {100.0 * $used / $core_area}]
lassign $expect(utilization_pct) low high
if {$utilization >= $low && $utilization <= $high} {
  pass utilization [format "%.1f%% of the core, within %s to %s" $utilization $low $high]
} else {
  fail utilization [format "%.1f%% of the core, outside %s to %s" $utilization $low $high]
}

# Macros: count, orientation, grid, inside the core, no overlap
# The grid is the site and row grid of the core, or a pitch from the die's
# origin where the level gives one.
set row [lindex [$block getRows] 0]
set grid_x [[$row getSite] getWidth]
set grid_y [[$row getSite] getHeight]
set origin_x [$core xMin]
set origin_y [$core yMin]
if {[info exists expect(macro_grid_um)]} {
  set grid_x [expr {round($expect(macro_grid_um) * $dbu)}]
  set grid_y $grid_x
  set origin_x [$die xMin]
  set origin_y [$die yMin]
}
set macro_faults $failures
set boxes {}
foreach master $expect(macro_master) count $expect(macro_count) {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    incr found
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni $expect(macro_orient)} {
      fail macro_orient "$name is [$inst getOrient], not one of $expect(macro_orient)"
    }
    if {([$box xMin] - $origin_x) % $grid_x != 0 || ([$box yMin] - $origin_y) % $grid_y != 0} {
      fail macro_grid "$name at ([um [$box xMin]], [um [$box yMin]]) is off the grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail macro_inside "$name reaches outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail macro_overlap "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$found == $count} {
    pass macro_count "$found $master"
  } else {
    fail macro_count "$found $master, expected $count"
  }
}
if {[llength $boxes] / 2 != [llength $macros]} {
  fail macro_count "[llength $macros] macros in the design, [expr {[llength $boxes] / 2}] of the expected masters"
}
if {$failures == $macro_faults} {
  pass macro_placement "orientation, grid, core and overlap"
}

# Keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($expect(macro_halo_um) * $dbu)}]
set intruders 0
set cut_rows 0
foreach {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $halo + 1}]
  set y0 [expr {$y0 - $halo + 1}]
  set x1 [expr {$x1 + $halo - 1}]
  set y1 [expr {$y1 + $halo - 1}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail macro_halo "[$inst getName] lies within $expect(macro_halo_um) um of $name"
      }
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      incr cut_rows
    }
  }
}
if {$intruders > 5} {
  fail macro_halo "$intruders cells in all lie within the halos"
}
if {$cut_rows > 0} {
  fail macro_rows "$cut_rows rows reach into the halos"
}
if {$intruders == 0 && $cut_rows == 0} {
  pass macro_halo "no row or cell within $expect(macro_halo_um) um of a macro"
}

# Pins: side and layer by the first rule that matches
proc pin_side {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return W }
  if {[$box xMax] >= [$die xMax]} { return E }
  if {[$box yMin] <= [$die yMin]} { return S }
  if {[$box yMax] >= [$die yMax]} { return N }
  return inside
}
set pin_faults 0
set heights {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail pins "$name has no pin"
    incr pin_faults
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set side [pin_side $shape]
  dict set heights $name [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set rule ""
  foreach candidate $expect(pins) {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    fail pins "$name matches no pin rule"
    incr pin_faults
    continue
  }
  lassign $rule pattern want_side want_layers
  if {$side ne $want_side || $layer ni $want_layers} {
    incr pin_faults
    if {$pin_faults <= 10} {
      fail pins "$name is on side $side, $layer; expected $want_side, $want_layers"
    }
  }
}
if {$pin_faults == 0} {
  pass pins "$signal_pins signal pins on their sides and layers"
} elseif {$pin_faults > 10} {
  fail pins "$pin_faults pins in all"
}

# Pin pairs at the same height
foreach pair $expect(pin_pairs) {
  lassign $pair from to
  set pairs 0
  set misses 0
  dict for {name y} $heights {
    if {![regexp "^${from}\\\[(\\d+)\\\]\$" $name -> bit]} continue
    incr pairs
    set other "$to\[$bit\]"
    if {![dict exists $heights $other] || [dict get $heights $other] != $y} {
      incr misses
      if {$misses <= 5} {
        fail pin_pairs "$name and $other are not at one height"
      }
    }
  }
  if {$pairs == 0} {
    fail pin_pairs "no $from pins found"
  } elseif {$misses == 0} {
    pass pin_pairs "$pairs pairs of $from and $to at the same height"
  }
}

# Routing layers: the flow's settings, signal pins and supply pins
set top_signal [[$tech findLayer $expect(max_signal_layer)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) eq $expect(max_signal_layer)} {
  pass layers "the flow routes signals from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
} else {
  fail layers "the flow routes signals up to $::env(MAX_ROUTING_LAYER), expected $expect(max_signal_layer)"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  fail layers "$high_wires signal wire shapes above $expect(max_signal_layer)"
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend supply_layers [[$shape getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers eq $expect(supply_pin_layer)} {
  if {$expect(supply_pin_layer) eq ""} {
    pass supply_pins "no supply pins, as the level is fed at its sources"
  } else {
    pass supply_pins "VDD and VSS pins on $supply_layers"
  }
} else {
  fail supply_pins "supply pins on {$supply_layers}, expected {$expect(supply_pin_layer)}"
}
set top_supply_name [expr {[info exists expect(max_supply_layer)] ? $expect(max_supply_layer) : $expect(supply_pin_layer)}]
set top_supply [[$tech findLayer $top_supply_name] getRoutingLevel]
set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_supply} {
        incr high_supply
      }
    }
  }
}
if {$high_supply == 0} {
  pass supply_layers "no supply wire above $top_supply_name"
} else {
  fail supply_layers "$high_supply supply shapes above $top_supply_name"
}

# Scan chains
# A link may pass buffers and pairs of inverters that repair put in, but must
# reach the next scan input with the polarity it left with.
proc feeds {from to} {
  set frontier [list [list $from 0]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach state $frontier {
      lassign $state net inverted
      if {$net eq $to && !$inverted} {
        return 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set flip 0
        } elseif {[regexp {^INV} $master]} {
          set flip 1
        } else {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

if {$expect(chains) > 0} {
  set listing [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : ""}]
  if {$listing eq "" || ![file readable $listing]} {
    fail chains "no chain listing to check"
  } else {
    set chain_cells {}
    set chain_ports {}
    set handle [open $listing]
    while {[gets $handle line] >= 0} {
      if {[string match "#*" $line] || [string trim $line] eq ""} continue
      if {[lindex $line 0] eq "chain"} {
        set current [lindex $line 1]
        dict set chain_cells $current {}
        dict set chain_ports $current [lrange $line 2 3]
      } elseif {[info exists current]} {
        dict lappend chain_cells $current [string trim $line]
      } else {
        fail chains "cannot read the line '$line'"
      }
    }
    close $handle

    set lengths [lmap {chain members} $chain_cells {llength $members}]
    set first_chain [expr {[info exists expect(first_chain)] ? $expect(first_chain) : 0}]
    set expected_chains {}
    for {set chain $first_chain} {$chain < $first_chain + $expect(chains)} {incr chain} {
      lappend expected_chains $chain
    }
    if {[lsort -integer [dict keys $chain_cells]] ne $expected_chains} {
      fail chains "chains [dict keys $chain_cells] listed, expected $expected_chains"
    } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      fail chains "lengths $lengths are not balanced"
    } else {
      pass chains "$expect(chains) chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] cells"
    }

    # Every scan flop on one chain, and no plain flop left but the excluded
    set seen {}
    set breaks 0
    dict for {chain members} $chain_cells {
      lassign [dict get $chain_ports $chain] port_in port_out
      set bterm_in [$block findBTerm $port_in]
      set bterm_out [$block findBTerm $port_out]
      if {$bterm_in eq "NULL" || $bterm_out eq "NULL"} {
        fail chain_links "chain $chain names ports $port_in and $port_out, which the design lacks"
        incr breaks
        continue
      }
      set previous [$bterm_in getNet]
      foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match "SDFH*" [[$inst getMaster] getName]]} {
          fail chain_cells "$name on chain $chain is no scan flop of the design"
          continue
        }
        if {[dict exists $seen $name]} {
          fail chain_cells "$name is listed twice"
        }
        dict set seen $name $chain
        if {![feeds $previous [[$inst findITerm SI] getNet]]} {
          incr breaks
          if {$breaks <= 5} {
            fail chain_links "chain $chain does not reach $name"
          }
        }
        set previous [[$inst findITerm QN] getNet]
      }
      if {![feeds $previous [$bterm_out getNet]]} {
        incr breaks
        fail chain_links "chain $chain does not reach $port_out"
      }
    }
    if {$breaks == 0} {
      pass chain_links "every chain runs from its scan_in through the listed cells to its scan_out"
    }
    set missing 0
    set plain 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {[string match "SDFH*" $master] && ![dict exists $seen [$inst getName]]} {
        incr missing
      }
      if {[string match "DFFHQN*" $master]} {
        set excluded 0
        foreach pattern $expect(scan_exclude) {
          if {[string match $pattern [$inst getName]]} {
            set excluded 1
          }
        }
        if {!$excluded} {
          incr plain
        }
      }
    }
    if {$missing == 0 && $plain == 0} {
      pass chain_cells "[dict size $seen] scan flops, each on one chain, and no plain flop left"
    } else {
      fail chain_cells "$missing scan flops on no chain, $plain plain flops not excluded"
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0

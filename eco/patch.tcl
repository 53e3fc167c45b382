# Metal-only patch of the routed top

# Read the routed start
read_db $::env(ECO_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(ECO_CHANGES)
puts "eco_patch: [expr {[llength $eco_gates] / 4}] gates to place on spares, [expr {[llength $eco_rewires] / 2}] start pins to move"

# Read the free spares
set free {}
set handle [open $::env(ECO_SPARES)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name master x y
  if {[string match spare_c*_tie $name]} {
    continue
  }
  dict lappend free $master [list $name $x $y]
}
close $handle

proc iterm_of {ref} {
  set block [ord::get_db_block]
  set slash [string last / $ref]
  set inst [$block findInst [string range $ref 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_patch: no instance for $ref"
  }
  set iterm [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_patch: no connected pin $ref"
  }
  return $iterm
}

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Resolve every start net before any change, and gather the pins that each
# gate joins
set joined {}
set uses {}
set start_nets {}
foreach {gate master inputs driven} $eco_gates {
  dict set joined $gate {}
  foreach {pin ref} $inputs {
    if {[string match pin:* $ref]} {
      set iterm [iterm_of [string range $ref 4 end]]
      dict set start_nets [string range $ref 4 end] [$iterm getNet]
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict lappend joined $gate [pin_xy $other]
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        set box [$port getBBox]
        dict lappend joined $gate [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      }
    } elseif {[string match gate:* $ref]} {
      dict lappend uses $gate [string range $ref 5 end]
      dict lappend uses [string range $ref 5 end] $gate
    }
  }
  foreach target $driven {
    set iterm [iterm_of $target]
    dict set start_nets $target [$iterm getNet]
    dict lappend joined $gate [pin_xy $iterm]
  }
}
foreach {target source} $eco_rewires {
  iterm_of $target
  dict set start_nets $source [[iterm_of $source] getNet]
}

# Pick each gate's spare
# Rule: the free spare of the gate's master whose cell centre lies nearest,
# in Manhattan distance, to the centre of the pins that the gate joins: the
# drivers or ports of the start nets that it reads, the start pins that it drives,
# and the spares already picked for the gates of the fix that it is wired
# to. Ties go to the first name.
set chosen {}
set record [open $::env(ECO_RECORD) w]
puts $record "gate,instance,master,x_um,y_um,centre_x_um,centre_y_um,distance_um,farthest_pin_um,pins"
foreach {gate master inputs driven} $eco_gates {
  set points [dict get $joined $gate]
  if {[dict exists $uses $gate]} {
    foreach user [dict get $uses $gate] {
      if {[dict exists $chosen $user]} {
        lappend points [lrange [dict get $chosen $user] 1 2]
      }
    }
  }
  if {![llength $points]} {
    error "eco_patch: $gate joins no placed pin"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]

  set best {}
  set best_distance 1e9
  if {![dict exists $free $master]} {
    error "eco_patch: no free spare of $master"
  }
  foreach candidate [lsort -index 0 [dict get $free $master]] {
    lassign $candidate name x y
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set distance [expr {abs($cell_x - $centre_x) + abs($cell_y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $name $cell_x $cell_y]
    }
  }
  if {$best eq {}} {
    error "eco_patch: no free spare of $master left for $gate"
  }
  lassign $best name cell_x cell_y
  set farthest 0.0
  foreach point $points {
    set distance [expr {abs($cell_x - [lindex $point 0]) + abs($cell_y - [lindex $point 1])}]
    set farthest [expr {max($farthest, $distance)}]
  }
  dict set chosen $gate $best
  set remaining {}
  foreach candidate [dict get $free $master] {
    if {[lindex $candidate 0] ne $name} {
      lappend remaining $candidate
    }
  }
  dict set free $master $remaining
  puts $record [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%d" $gate $name $master $cell_x $cell_y \
    $centre_x $centre_y $best_distance $farthest [llength $points]]
  puts [format "eco_patch: %-12s on %s at (%.3f, %.3f), %.1f um from the centre of its %d pins, farthest %.1f um" \
    $gate $name $cell_x $cell_y $best_distance [llength $points] $farthest]
}
close $record

# Free the used spares and their tie nets
set touched {}
foreach {gate master inputs driven} $eco_gates {
  set inst [$block findInst [lindex [dict get $chosen $gate] 0]]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
      dict set touched [$net getName] $net
    }
  }
}

# Give each gate its output net, with the start pins that it drives
set changes [open $::env(ECO_CONNECTIONS) w]
puts $changes "net,instance,pin,from,to"
proc connect {iterm net} {
  global changes
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts $changes "[$net getName],[[$iterm getInst] getName],[[$iterm getMTerm] getName],$old_name,[$net getName]"
}
set output_nets {}
foreach {gate master inputs driven} $eco_gates {
  set inst [$block findInst [lindex [dict get $chosen $gate] 0]]
  set net [odb::dbNet_create $block eco_r12_$gate]
  dict set output_nets $gate $net
  dict set touched [$net getName] $net
  connect [$inst findITerm Y] $net
  foreach target $driven {
    set iterm [iterm_of $target]
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    connect $iterm $net
  }
}

# Join each used input, and leave the rest on the tie
foreach {gate master inputs driven} $eco_gates {
  set inst [$block findInst [lindex [dict get $chosen $gate] 0]]
  foreach {pin ref} $inputs {
    if {$ref eq "tie"} {
      continue
    } elseif {[string match pin:* $ref]} {
      set net [dict get $start_nets [string range $ref 4 end]]
    } else {
      set net [dict get $output_nets [string range $ref 5 end]]
    }
    dict set touched [$net getName] $net
    connect [$inst findITerm $pin] $net
  }
}

# Move the start pins that change nets
foreach {target source} $eco_rewires {
  set iterm [iterm_of $target]
  set net [dict get $start_nets $source]
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
  dict set touched [$net getName] $net
  connect $iterm $net
}
close $changes

# Hold the tie nets and the free spares again
foreach name [dict keys $touched] {
  if {[string match spare_c*_low $name]} {
    [dict get $touched $name] setDoNotTouch 1
  }
}
puts "eco_patch: [dict size $touched] nets changed: [lsort [dict keys $touched]]"

# Route the changed nets again, and nothing else
# No placement step runs, so no cell moves.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
check_placement -verbose

# Write the patched database
write_db $::env(ECO_OUT_DIR)/6_final.odb
write_def $::env(ECO_OUT_DIR)/6_final.def
write_verilog $::env(ECO_OUT_DIR)/6_final.v
puts "eco_patch: wrote $::env(ECO_OUT_DIR)/6_final.odb, .def and .v"

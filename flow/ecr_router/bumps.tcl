# Bump source points

# Bumps sit on a 50 um grid centred on the die, VDD and VSS alternating in
# both directions, so each rail's bumps are 70 um apart. Each column is moved
# onto the nearest pair of M9 straps. A bump feeds the strap of its own net
# that crosses its 16 um footprint at two points across and three along it,
# which is how the sign-off drop analysis and the estimate see it.
set bump_pitch 50.0
set bump_size 16.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# Collect each net's M9 straps
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Centre the columns on the nearest VSS and VDD strap pair
set pairs {}
foreach vss [dict get $straps VSS] {
  foreach vdd [dict get $straps VDD] {
    set gap [expr {[lindex $vdd 0] - [lindex $vss 2]}]
    if {$gap > 0 && $gap < 3.0 * $dbu} {
      lappend pairs [expr {([lindex $vss 0] + [lindex $vdd 2]) / 2.0 / $dbu}]
    }
  }
}
if {![llength $pairs]} {
  error "bumps: no pair of M9 straps to centre the bumps on"
}
set nearest [lindex $pairs 0]
foreach pair $pairs {
  if {abs($pair - $x0) < abs($nearest - $x0)} {
    set nearest $pair
  }
}
set x0 $nearest

# Find the source points under each bump
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set left [expr {round(($x - $bump_size / 2) * $dbu)}]
    set right [expr {round(($x + $bump_size / 2) * $dbu)}]
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $left || $sx0 >= $right} continue
      set centre [expr {($sx0 + $sx1) / 2.0 / $dbu}]
      set quarter [expr {($sx1 - $sx0) / 4.0 / $dbu}]
      foreach px [list [expr {$centre - $quarter}] [expr {$centre + $quarter}]] {
        foreach dy {-6.0 0.0 6.0} {
          set py [expr {$y + $dy}]
          if {$py * $dbu > $sy0 && $py * $dbu < $sy1 && abs($px - $x) < $bump_size / 2} {
            dict lappend points $net [list $px $py]
            incr found
          }
        }
      }
    }
    if {$found == 0} {
      error "bumps: the $net bump at ($x, $y) finds no $net strap on M9"
    }
    dict incr bumps $net
  }
}

# Write the sign-off sources and the estimate's source files
set toml [open $::env(BUMP_TOML) w]
puts $toml "# Written by flow/ecr_router/bumps.tcl: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps at a $bump_pitch um pitch"
foreach net {VDD VSS} {
  set entries [lmap point [dict get $points $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $toml "sources.$net = \[[join $entries {, }]\]"
  set handle [open $::env(BUMP_VSRC).$net.csv w]
  foreach point [dict get $points $net] {
    puts $handle [format {%.3f,%.3f,1,%s} {*}$point [expr {$net eq "VDD" ? 0.63 : 0.0}]]
  }
  close $handle
  puts "bumps: $net [dict get $bumps $net] bumps, [llength [dict get $points $net]] source points"
}
close $toml

# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach name {SPARE_CELLS SPARE_TIE SPARE_PITCH SPARE_MARGIN SPARE_MIN_DENSITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_cells: $name is not set"
  }
}
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set margin [expr {round($::env(SPARE_MARGIN) * $dbu)}]
set min_density $::env(SPARE_MIN_DENSITY)

# Read one cluster's masters
# Flops are refused: with their clock tied they are unclocked registers, which
# the sign-off constraint check and the flat timing check both fail, and a
# dont_touch flop on a clock net stops the tree builder.
set cluster {}
set cluster_width 0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
    error "spare_cells: bad entry '$entry' in SPARE_CELLS"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      error "spare_cells: $master_name has a clock pin; spare flops are left out"
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster $master
    incr cluster_width [$master getWidth]
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spare_cells: no master $::env(SPARE_TIE)"
}
incr cluster_width [$tie_master getWidth]
set middle [expr {[llength $cluster] / 2}]
set cluster [linsert $cluster $middle $tie_master]

# Collect the keep-outs: macros and blockages, widened by the margin
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc ::spare_clear {keepouts x0 y0 x1 y1} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

# Sum the placed cell area in each grid square
set columns [expr {[$core dx] / $pitch}]
set rows_of_grid [expr {[$core dy] / $pitch}]
array set density {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set cell_area [expr {$cell_area + $area}]
  lassign [$inst getLocation] x y
  set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
  if {[info exists density($key)]} {
    set density($key) [expr {$density($key) + $area}]
  } else {
    set density($key) $area
  }
}

# Index the row segments by height
array unset ::spare_rows
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [$box dy]
}
set ::spare_row_base [$core yMin]

# Find the row segment nearest a point that holds the cluster, or none
proc ::spare_row {x y width height} {
  set best ""
  set best_distance ""
  set base [expr {$::spare_row_base + (($y - $::spare_row_base) / $height) * $height}]
  for {set step -3} {$step <= 3} {incr step} {
    set row_y [expr {$base + $step * $height}]
    if {![info exists ::spare_rows($row_y)]} continue
    set distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$distance > 2 * $height} continue
    foreach segment $::spare_rows($row_y) {
      lassign $segment row_left row_right orient site
      set start [expr {$row_left + (($x - $width / 2 - $row_left) / $site) * $site}]
      if {$start < $row_left || $start + $width > $row_right} continue
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $start $row_y $orient]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Place a cluster at the centre of each grid square that holds logic
set slide_step [expr {round(0.54 * $dbu)}]
set clusters 0
array set made {}
set spare_area 0.0
for {set row_index 0} {$row_index < $rows_of_grid} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row_index
    if {![info exists density($key)] || $density($key) < $min_density * $pitch * double($pitch)} continue
    set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set y [expr {[$core yMin] + $row_index * $pitch + $pitch / 2}]

    # Slide the cluster along its row within the square, off any keep-out,
    # then try the square's other rows, nearest first
    set spot ""
    set reach_x [expr {($pitch - $cluster_width) / 2}]
    set reach_y [expr {($pitch - $row_height) / 2}]
    for {set offset_y 0} {$offset_y <= $reach_y && $spot eq ""} {incr offset_y $slide_step} {
      foreach shift_y [lsort -unique [list $offset_y [expr {-$offset_y}]]] {
        for {set offset 0} {$offset <= $reach_x && $spot eq ""} {incr offset $slide_step} {
          foreach shift [lsort -unique [list $offset [expr {-$offset}]]] {
            set candidate [spare_row [expr {$x + $shift}] [expr {$y + $shift_y}] $cluster_width $row_height]
            if {$candidate eq ""} continue
            lassign $candidate start row_y orient
            if {[spare_clear $keepouts $start $row_y [expr {$start + $cluster_width}] [expr {$row_y + $row_height}]]} {
              set spot $candidate
              break
            }
          }
        }
        if {$spot ne ""} break
      }
    }
    if {$spot eq ""} continue
    lassign $spot start row_y orient

    # Create the tie net and the cells, side by side in the row
    set prefix [format "spare_c%03d" $clusters]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie_pin ""
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
      }
    }
    array unset serial
    set created {}
    set cell_x $start
    foreach master $cluster {
      if {$master eq $tie_master} {
        set name ${prefix}_tie
      } else {
        regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "" short
        if {![info exists serial($short)]} {
          set serial($short) 0
        }
        set name ${prefix}_${short}_$serial($short)
        incr serial($short)
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      lappend created $inst
      incr cell_x [$master getWidth]
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]

      # Tie every signal input low and leave the outputs open
      if {$master eq $tie_master} {
        [$inst findITerm $tie_pin] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      set master_name [$master getName]
      if {![info exists made($master_name)]} {
        set made($master_name) 0
      }
      incr made($master_name)
    }

    # Keep repair, resizing and buffer removal off them
    foreach inst $created {
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr clusters
  }
}
if {$clusters == 0} {
  error "spare_cells: no grid square of [expr {$pitch / double($dbu)}] um holds logic clear of the keep-outs"
}
global_connect

# Report the counts and the area share
set cells 0
foreach master_name [lsort [array names made]] {
  puts [format "spare_cells: %-24s %5d" $master_name $made($master_name)]
  incr cells $made($master_name)
}
puts [format "spare_cells: %d clusters on a %.2f um grid, %d cells and %d ties, %.1f um2 with the ties, %.2f%% of the cell area" \
  $clusters [expr {$pitch / double($dbu)}] $cells $clusters [expr {$spare_area / $dbu / $dbu}] \
  [expr {100.0 * $spare_area / $cell_area}]]

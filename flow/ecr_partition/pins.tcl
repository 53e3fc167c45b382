# Partition pin placement

source $::env(PROJECT_ROOT)/flow/ecr_partition/grid.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Free tracks along an edge
# A track is free when its wire into the core clears both straps of every
# VDD and VSS pair by 0.12 um.
proc free_tracks {first last track_offset track_pitch strap_origin strap_offset strap_width strap_spacing strap_pitch} {
  set tracks {}
  set pair [expr {2 * $strap_width + $strap_spacing}]
  set clear 0.12
  set k [expr {int(ceil(($first - $track_offset) / $track_pitch))}]
  for {set at [expr {$track_offset + $k * $track_pitch}]} {$at <= $last} {set at [expr {$at + $track_pitch}]} {
    set phase [expr {fmod($at - $strap_origin - $strap_offset, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase > $pair + $clear && $phase < $strap_pitch - $clear} {
      lappend tracks [format %.3f $at]
    }
  }
  return $tracks
}

# Spread count pins evenly over the free tracks
proc spread {tracks count} {
  set available [llength $tracks]
  if {$available < $count} {
    error "pins: $count pins need more than the $available free tracks"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count == 1 ? $available / 2 : int(round($i * ($available - 1) / double($count - 1)))}]
    lappend chosen [lindex $tracks $index]
  }
  return $chosen
}

# Sort ports by name, then by bit
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

# Activation bus on M6, bit i at the same height on both edges
set bus_tracks [free_tracks [expr {$core_y0 + 0.5}] [expr {$core_y1 - 0.5}] 0.016 0.064 \
  $core_y0 $grid_m6_offset $grid_m6_width $grid_m6_spacing $grid_m6_pitch]
set bus_bits [llength [lsearch -all -glob $ports {act_in\[*}]]
set bus_heights [spread $bus_tracks $bus_bits]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  set y [lindex $bus_heights $bit]
  place_pin -pin_name "act_in\[$bit\]" -layer M6 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "act_out\[$bit\]" -layer M6 -location [list $die_x1 $y] -force_to_die_boundary
}
puts "pins: $bus_bits bus bits on M6, west and east"

# South edge, left to right
# Gather lists and keep feedback sit under the gather staging, clocks, test
# and control in the middle, then candidates and the score write.
set south_groups {
  {gd_grant gd_valid gd_expert gd_list}
  {fb_valid fb_token fb_keep fb_expert fb_slot}
  {scan_in scan_out rst_n test_mode scan_en core_clk shift_clk
   cfg_capacity cfg_active cfg_pass2_start cfg_bist_start
   st_buf_free st_pass1_done st_bist_done st_bist_fail}
  {cd_valid cd_token cd_score cd_expert cd_mask}
  {sc_valid sc_beat sc_last sc_data}
}
set south {}
foreach group $south_groups {
  set members {}
  foreach port $ports {
    lassign [port_key $port] base bit
    set rank [lsearch -exact $group $base]
    if {$rank < 0} continue
    # Interleave the chains' inputs and outputs, so chain i has both ends together
    if {$base eq "scan_out"} {
      set rank [lsearch -exact $group scan_in]
      set bit [expr {$bit + 0.5}]
    }
    lappend members [list $rank $bit $port]
  }
  foreach member [lsort -integer -index 0 [lsort -real -index 1 $members]] {
    lappend south [lindex $member 2]
  }
}

# Every other port must have found a group
foreach port $ports {
  if {[string match "act_*" $port]} continue
  if {[lsearch -exact $south $port] < 0} {
    error "pins: port $port has no place in the south groups"
  }
}

set south_tracks [free_tracks [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}] 0.012 0.048 \
  $core_x0 $grid_m5_offset $grid_m5_width $grid_m5_spacing $grid_m5_pitch]
set south_x [spread $south_tracks [llength $south]]
foreach port $south x $south_x {
  place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
}
puts "pins: [llength $south] ports on M5, south"

# Record the pin order for the hand-off, as placed
set file [open $::env(PIN_ORDER_FILE) w]
puts $file "# port side layer x_um y_um"
foreach port [concat [lsort -dictionary [lsearch -all -inline -glob $ports {act_*}]] $south] {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set side [expr {[string match act_in* $port] ? "W" : [string match act_out* $port] ? "E" : "S"}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  puts $file [format "%s %s %s %.3f %.3f" $port $side $layer $x $y]
}
close $file
puts "pins: order written to $::env(PIN_ORDER_FILE)"

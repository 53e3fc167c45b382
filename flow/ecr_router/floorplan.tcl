# Top floorplan: partitions, SRAMs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]

# A multiple of the M2 to M7 pitches, so that macro pins stay on the top's tracks
set grid 0.576

proc ::macros_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc ::place_fixed {block name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts "floorplan: $name at [format {%.3f %.3f} $x $y] $orientation"
}

# Place the partitions in a row, flush with the top of the core, leaving a
# column at each end for the bus edge flops
set partitions [macros_of $block ecr_partition]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 partitions, found [llength $partitions]"
}
set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set channel 10.0
set row_width [expr {4 * $part_width + 3 * $channel}]
set column [expr {($core_right - $core_left - $row_width) / 2}]
if {$column < 8.0} {
  error "floorplan: [format %.1f $column] um left for each bus edge column; widen the die"
}
set part_y [expr {floor(($core_top - $part_height) / $grid) * $grid}]
set part_step [expr {ceil(($part_width + $channel) / $grid) * $grid}]
set part_x0 [expr {round(($core_left + $column) / $grid) * $grid}]
set part_x {}
foreach name $partitions {
  set x [expr {$part_x0 + [llength $part_x] * $part_step}]
  lappend part_x $x
  place_fixed $block $name $x $part_y R0
}

# Keep cells out of the channels between the partitions, which only the bus
# and the supply cross; the placer otherwise parks repeaters there and bends
# strip paths up through them. The blockages are soft, since the channels'
# taps lie under them.
for {set part 0} {$part < 3} {incr part} {
  set left [expr {[lindex $part_x $part] + $part_width}]
  set right [lindex $part_x [expr {$part + 1}]]
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($part_y * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}

set strip_height [expr {$part_y - $core_bottom}]
puts "floorplan: south strip [format %.1f $strip_height] um, bus columns [format %.1f $column] um"

# Place the SRAMs on the core's bottom edge, beside the middle of the strip.
# Their pins all lie on one edge, so each faces the middle or a channel, never
# a neighbour's pins. The two gather SRAMs, with 522 pins each, face the
# middle from either side: side by side, their pin edges crowded the middle's
# right end beyond what global routing could fill. The weight SRAMs, which
# share their write data, stand behind the left one and the field SRAMs
# behind the right one.
set middle_width 160.0
set middle_left [expr {($core_left + $core_right - $middle_width) / 2}]
set middle_right [expr {$middle_left + $middle_width}]
set weights [macros_of $block fakeram_256x64]
set metas [macros_of $block fakeram7_256x32]
set lists [macros_of $block fakeram7_64x256]
if {[llength $weights] != 4 || [llength $metas] != 4 || [llength $lists] != 2} {
  error "floorplan: expected 4, 4 and 2 SRAMs, found [llength $weights], [llength $metas] and [llength $lists]"
}
set sram_y [expr {ceil($core_bottom / $grid) * $grid}]
set channels {fakeram7_64x256 12.0 fakeram_256x64 8.0 fakeram7_256x32 6.0}
set left_group [concat [lindex $lists 0] $weights]
set right_group [concat [lindex $lists 1] $metas]

# Mirrored, pins east: each SRAM keeps its own channel on its east side
set edge $middle_left
foreach name $left_group {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set gap [expr {$edge == $middle_left ? 0.0 : [dict get $channels [$master getName]]}]
  set x [expr {floor(($edge - $gap - $width) / $grid) * $grid}]
  place_fixed $block $name $x $sram_y MY
  set edge $x
}
set left_end $edge

# Upright, pins west: each SRAM keeps its own channel on its west side
set edge $middle_right
foreach name $right_group {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set gap [expr {$edge == $middle_right ? 0.0 : [dict get $channels [$master getName]]}]
  set x [expr {ceil(($edge + $gap) / $grid) * $grid}]
  place_fixed $block $name $x $sram_y R0
  set edge [expr {$x + $width}]
}
set right_end $edge
puts "floorplan: SRAMs from [format %.1f $left_end] to [format %.1f $right_end] um"

# Put each bus pin at the height of the partition pin that it feeds, so that
# the wires through the edge columns are straight
proc ::pin_centre {block inst_name pin_name} {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  list [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set west_inst [lindex $partitions 0]
set east_inst [lindex $partitions 3]
for {set bit 0} {$bit < 521} {incr bit} {
  lassign [pin_centre $block $west_inst "act_in\[$bit\]"] layer y
  place_pin -pin_name "act_in\[$bit\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
  lassign [pin_centre $block $east_inst "act_out\[$bit\]"] layer y
  place_pin -pin_name "act_out\[$bit\]" -layer $layer -location [list $die_right $y] -force_to_die_boundary
}

# Spread a group of south pins evenly between two x positions
proc ::spread_south {names left right} {
  set count [llength $names]
  set pitch [expr {($right - $left) / double($count)}]
  if {$pitch < 0.096} {
    error "floorplan: [llength $names] pins do not fit between $left and $right um"
  }
  set x [expr {$left + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  puts "floorplan: $count south pins from [format %.1f $left] to [format %.1f $right] um, pitch [format %.3f $pitch]"
}

proc ::bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Give each partition its ingress slice and scan pins on free edge under it
set free_spans [list \
  [list [expr {[lindex $part_x 0] + 2}] [expr {$left_end - 2}]] \
  [list [expr {$middle_left + 2}] [expr {$middle_left + 34}]] \
  [list [expr {$middle_right - 34}] [expr {$middle_right - 2}]] \
  [list [expr {$right_end + 2}] [expr {[lindex $part_x 3] + $part_width - 2}]]]
for {set part 0} {$part < 4} {incr part} {
  set names [concat \
    [bits ing_data [expr {128 * $part}] [expr {128 * $part + 127}]] \
    [bits scan_in [expr {8 * $part}] [expr {8 * $part + 7}]] \
    [bits scan_out [expr {8 * $part}] [expr {8 * $part + 7}]]]
  spread_south $names {*}[lindex $free_spans $part]
}

# Put the streams, ring, clocks, resets and test pins under the middle
set middle_names [concat \
  [bits cw_tdata 0 127] cw_tvalid cw_tready cw_tlast \
  ing_valid ing_ready ing_last \
  core_clk core_rst_n test_clk test_rst_n test_mode scan_en ring_clk ring_rst_n \
  ring_shift ring_apply [bits ring_din 0 15] [bits ring_dout 0 15] \
  [bits scan_in 32 39] [bits scan_out 32 39] \
  gl_tvalid gl_tready gl_tlast [bits gl_tdata 0 255]]
spread_south $middle_names [expr {$middle_left + 36}] [expr {$middle_right - 36}]

# Swap in scan flops, keeping the test-clock domain off the chains
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl


# Score-bank SRAM placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site 0.054
set row 0.27

# Each buffer is two columns of two SRAMs. Every SRAM has its pins on one side,
# and both columns of a group face the core. The outer column's pins escape
# over the inner column on M5 and M6 through a channel with no rows.
set sram_width  16.72
set sram_height 84.0
set channel     3.024

# Stack the columns flush with the top of the core, both SRAMs on the row grid
set step [expr {ceil($sram_height / $row) * $row}]
set stack_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $step - $sram_height) / $row) * $row}]

# Snap the stack to 2.16 um, the common multiple of the row height and the
# M4 pitch, or the SRAM pins leave the M4 tracks and have no access point
set stack_y [expr {floor($stack_y / 2.16 + 1e-6) * 2.16}]

# Column positions on the site grid
set west_outer $core_x0
set west_inner [expr {$core_x0 + ceil(($sram_width + $channel) / $site) * $site}]
set east_outer [expr {$core_x0 + floor(($core_x1 - $core_x0 - $sram_width) / $site) * $site}]
set east_inner [expr {$core_x0 + floor(($east_outer - $core_x0 - $channel - $sram_width) / $site) * $site}]

# Place each SRAM by its index in the bank
# Index 4*buffer + 2*half + lane: buffer 0 goes west and buffer 1 east, token
# half 0 takes the inner column, and lane 1 sits above lane 0.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {u_score_bank\.g_ram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "macros: [$inst getName] does not name its bank index"
  }
  set buffer [expr {$index / 4}]
  set half [expr {($index / 2) % 2}]
  set lane [expr {$index % 2}]
  if {$buffer == 0} {
    set x [expr {$half == 0 ? $west_inner : $west_outer}]
    set orient MY
  } else {
    set x [expr {$half == 0 ? $east_inner : $east_outer}]
    set orient R0
  }
  set y [expr {$stack_y + $lane * $step}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  puts [format "macros: %s buffer %d half %d lane %d at (%.3f, %.3f) %s" \
    [$inst getName] $buffer $half $lane $x $y $orient]
  incr placed
}
if {$placed != 8} {
  error "macros: expected 8 score-bank SRAMs, found $placed"
}

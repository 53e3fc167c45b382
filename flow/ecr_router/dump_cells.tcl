# Cell boxes of a placed layout

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(CELLS_OUT) w]
puts $out "die,[expr {[$die dx] / double($dbu)}],[expr {[$die dy] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set group [lindex [split [$inst getName] .] 0]
  puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
puts "dump_cells: $::env(CELLS_OUT)"

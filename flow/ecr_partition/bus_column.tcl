# Bus stage column

# Bit i of the bus enters and leaves at one height, so every x along its line
# is as short for its flop. Left alone, the placer parks the 521 flops in
# whatever room the top-k units leave. A soft region at mid-width keeps them
# in one column, where their wires run straight on M6.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site 0.054
set width 3.024

set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set x0 [expr {[$core xMin] / double($dbu) + round(($middle - $width / 2 - [$core xMin] / double($dbu)) / $site) * $site}]
set x1 [expr {$x0 + $width}]

set region [odb::dbRegion_create $block bus_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [$core yMin] [expr {round($x1 * $dbu)}] [$core yMax]

set members 0
foreach inst [$block getInsts] {
  if {[string match "u_bus_stage.*" [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
if {$members != 521} {
  error "bus_column: expected 521 bus flops, found $members"
}
puts [format "bus_column: %d flops in x %.3f to %.3f um" $members $x0 $x1]

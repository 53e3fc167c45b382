# Tie cells for constant outputs

# The placer's buffer removal before timing-driven placement leaves all
# constant outputs on one tie net, and that tie cell would then drive every
# such port far beyond its load limit. Each of these ports gets a tie cell of
# its own, placed by its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]

set split 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] < 2} continue
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  if {$tie eq ""} continue
  set master [[$tie getInst] getMaster]
  set pin [[$tie getMTerm] getName]

  # Move every port of the net to a net and a tie cell of its own
  foreach bterm [$net getBTerms] {
    set name [string map {[ _ ] ""} [$bterm getName]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    # The cell and its net take different names: a netlist can't hold an
    # instance and a wire of one name
    set cell [odb::dbInst_create $block $master "tie_cell_$name"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set own [odb::dbNet_create $block "tie_$name"]
    [$cell findITerm $pin] connect $own
    $bterm disconnect
    $bterm connect $own
    incr split
  }

  # Remove the shared tie once nothing reads it
  set readers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
}

global_connect
puts "port_ties: $split constant outputs with a tie cell of their own"

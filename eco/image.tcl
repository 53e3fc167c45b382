# Picture of the patched area of the top

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Keep the wires of the fix's nets alone, in this session only, so that the
# patch shows over the cells
set kept $::env(NETS)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[$net getName] ni $kept && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
save_image -area $::env(AREA) -resolution 0.04 $::env(IMAGE)
puts "eco_image: $::env(IMAGE)"

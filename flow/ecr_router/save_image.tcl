# Picture of a placed layout

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Drop the supply wiring in this session only, so that the cells show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -resolution 0.5 $::env(IMAGE)
puts "save_image: $::env(IMAGE)"

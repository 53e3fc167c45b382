# Parasitics of a routed DEF

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's via resistance
# The technology LEF has none. Sign-off extracts this way from the DEF, and
# the router's own extraction reads other wires, so that its repairs missed
# what sign-off sees at the top's input ports.
set platform $::env(EXTRACT_KIT)
set file [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}
puts "extract: $vias cut layers given the kit's resistance"

# Extract with the kit's one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

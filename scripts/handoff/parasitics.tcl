# Parasitics of a routed level

read_db $::env(HANDOFF_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl

# Extract once and write a file for each corner
# The kit has one extraction rule set, so every corner gets the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spefs $::env(HANDOFF_SPEFS)
set first [lindex $spefs 0]
write_spef $first
puts "handoff: wrote $first"
foreach spef [lrange $spefs 1 end] {
  file copy -force $first $spef
  puts "handoff: wrote $spef, a copy of [file tail $first]"
}

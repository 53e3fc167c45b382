# Early views of the placed partition

# Each corner has a session of its own, because with several corners loaded
# every view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ecr_partition_$::env(VIEW_CORNER) -cell_name ecr_partition $::env(VIEW_LIB)
puts "views: $::env(VIEW_LIB)"

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: $::env(VIEW_LEF)"
}

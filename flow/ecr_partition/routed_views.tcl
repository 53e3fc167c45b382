# Views of the routed partition

# Each corner has a session of its own, because with several corners loaded
# every view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Read the routed wires, then the constraints
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing model, and the abstract once
write_timing_model -library_name ecr_partition_$::env(VIEW_CORNER) -cell_name ecr_partition $::env(VIEW_LIB)
puts "routed_views: $::env(VIEW_LIB)"
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "routed_views: $::env(VIEW_LEF)"
}

# Synthesis script

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_OUT)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports
puts "synth: $top -> $netlist"

set_thread_count $::env(NUM_CORES)

# Read the slow corner, cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the RTL
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
  }
}

# Keep every register under its RTL name and polarity, so that the sign-off
# rtl check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Write the inner stages as hints for the equivalence check when asked. The
# netlist is the same with or without them. Old stages are cleared first so
# that none from an earlier run is read beside the new ones.
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  file delete -force $::env(SYNTH_STAGES)
  set stages [list -stages $::env(SYNTH_STAGES)]
  puts "synth: stages in $::env(SYNTH_STAGES)"
}

puts "synth: mapping"
synthesize -effort high {*}$stages

# Write the netlist and reports
write_netlist $netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_design_area > $reports/area.txt
puts "synth: done"

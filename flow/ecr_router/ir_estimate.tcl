# Drop estimate at placement

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_PLACED)
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8, M9 and V9 no resistance; take the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_layer_rc -via V9 -resistance 6.3e-3
estimate_parasitics -placement

# Price the macros by the plan, since their views carry no power: each
# partition at the plan's upper density and each SRAM as active
set partition_mw $::env(PARTITION_MW)
set sram_mw 2.0
set block [ord::get_db_block]
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set mw [expr {[$master getName] eq "ecr_partition" ? $partition_mw : $sram_mw}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw / 1000.0}]
  set macro_mw [expr {$macro_mw + $mw}]
}

# Write the bump sources, then solve each rail from them
source $::env(PROJECT_ROOT)/flow/ecr_router/bumps.tcl
set reports $::env(TOP_REPORTS)
file mkdir $reports
report_power > $reports/power.txt
foreach net {VDD VSS} {
  puts "ir_estimate: solving $net"
  analyze_power_grid -net $net -vsrc $::env(BUMP_VSRC).$net.csv \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.errors
}
puts "ir_estimate: macros priced at [format %.1f $macro_mw] mW"

# Static drop estimate at placement

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Power at a flat activity
# The workload's own activity replaces this guess at sign-off. The SRAMs draw
# what their Liberty gives, not the 3 mW of the specification.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power

# Drop on both nets
# The top joins the partition's M6 supply pins from M7, so every M6 strap is a
# source.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_REPORTS)/ir_$net.csv
}

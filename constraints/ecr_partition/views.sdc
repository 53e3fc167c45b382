# Partition constraints for the timing views
# Times in ps and loads in fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

set core_period 740.7
set shift_period 10000.0

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Shift clock
create_clock -name shift_clk -period $shift_period -waveform {0.0 1250.0} [get_ports shift_clk]
set_clock_uncertainty -setup 300.0 [get_clocks shift_clk]
set_clock_uncertainty -hold 8.0 [get_clocks shift_clk]

# Modes
# test_mode and scan_en are left free, so that the model holds the arcs of
# both clocks through the root clock mux. The two clocks are not declared
# exclusive, because the model then keeps the arcs of one of them only.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The score-bank SRAMs have a typical view only, so their own arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Neighbouring block
# No driving cell here: the model would count it into every arc.
set_load 5.0 [all_outputs]

# Port budgets on the core clock
set core_edge [at_mean_arrival core_clk]
set core_inputs [get_ports {sc_* fb_* gd_grant cfg_* act_in*}]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {cd_* gd_valid gd_expert* gd_list* st_* act_out*}]
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$core_edge -max [expr {0.35 * $core_period}] [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rst_n scan_en test_mode}]

# Scan ports on the shift clock
set shift_edge [at_mean_arrival shift_clk]
set_input_delay {*}$shift_edge -max [expr {0.45 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$shift_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift_edge -max [expr {0.45 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$shift_edge -min 0.0 [get_ports scan_out*]

# Partition constraints, shift mode
# Times in ps and loads in fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

set shift_period 10000.0

# Shift clock
# This partition's phase of the test clock, high 1.25 ns in every 10 ns.
create_clock -name shift_clk -period $shift_period -waveform {0.0 1250.0} [get_ports shift_clk]
set_clock_uncertainty -setup 300.0 [get_clocks shift_clk]
set_clock_uncertainty -hold 8.0 [get_clocks shift_clk]

# Mode
# test_mode and scan_en high put the root clock mux on shift_clk and every
# scan flop on its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The score-bank SRAMs have a typical view only, so their own arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets against the mean clock arrival at the registers
set shift_edge [at_mean_arrival shift_clk]

# Scan ports
set_input_delay {*}$shift_edge -max [expr {0.45 * $shift_period}] [get_ports scan_in*]
set_input_delay {*}$shift_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift_edge -max [expr {0.45 * $shift_period}] [get_ports scan_out*]
set_output_delay {*}$shift_edge -min 0.0 [get_ports scan_out*]

# Reset
set_input_delay {*}$shift_edge -max [expr {0.35 * $shift_period}] [get_ports rst_n]
set_input_delay {*}$shift_edge -min 0.0 [get_ports rst_n]

# Functional ports, held by the test controller during shift
set held_inputs [get_ports {sc_* fb_* gd_grant cfg_* act_in*}]
set_input_delay {*}$shift_edge -max [expr {0.40 * $shift_period}] $held_inputs
set_input_delay {*}$shift_edge -min 0.0 $held_inputs
set held_outputs [get_ports {cd_* gd_valid gd_expert* gd_list* st_* act_out*}]
set_output_delay {*}$shift_edge -max [expr {0.40 * $shift_period}] $held_outputs
set_output_delay {*}$shift_edge -min 0.0 $held_outputs

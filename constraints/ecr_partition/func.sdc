# Partition constraints, functional mode
# Times in ps and loads in fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

set core_period 740.7

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Mode
# test_mode low holds the root clock mux on core_clk. scan_en is left free, so
# the scan hops are timed on core_clk and get hold repair in the flow.
set_case_analysis 0 [get_ports test_mode]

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
set core_edge [at_mean_arrival core_clk]

# Score write, keep feedback, gather grant, configuration
set func_inputs [get_ports {sc_* fb_* gd_grant cfg_*}]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] $func_inputs
set_input_delay {*}$core_edge -min 0.0 $func_inputs

# Candidates, gather dump, status
set func_outputs [get_ports {cd_* gd_valid gd_expert* gd_list* st_*}]
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $func_outputs
set_output_delay {*}$core_edge -min 0.0 $func_outputs

# Activation bus
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports act_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports act_in*]
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports act_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports act_out*]

# Reset and scan enable
# Both fan out to every register, so the partition keeps most of the cycle.
set_input_delay {*}$core_edge -max [expr {0.35 * $core_period}] [get_ports {rst_n scan_en}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {rst_n scan_en}]

# Scan ports
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# Top constraints, functional mode

# Core clock
set core_period 740.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
set ring_period 5000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test clock, stopped in this mode
set test_period 2500
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Shift phases. The test clock is held low in this mode, so the output of
# each phase gate is held at 0: the gate is found behind u_part<n>/shift_clk
# through buffers. The partitions' root muxes select core_clk, which is then
# the only clock that reaches them.
foreach phase {0 1 2 3} {
  set gate {}
  set sink [get_pins u_part$phase/shift_clk]
  while {$gate eq ""} {
    set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "shift_clk$phase: no single cell drives [get_full_name $sink]"
    }
    set cell [get_cells -of_objects $driver]
    set sink [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate $driver
    } elseif {[llength $sink] != 1} {
      error "shift_clk$phase: [get_full_name $cell] between the divider and u_part$phase is no buffer"
    }
  }
  # Hold the phase low behind its gate
  set_case_analysis 0 $gate
}

# Functional mode: the root muxes select core_clk and ring_clk
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs take 10% each way, their
# setup and hold checks grow by 10%, and every path that starts or ends at one
# is an estimate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Ingress
set ingress_inputs [get_ports {ing_valid ing_data[*] ing_last}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports ing_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_ready]

# Combine-weight and gather-list streams
set stream_inputs [get_ports {cw_tready gl_tready}]
set stream_outputs [get_ports {cw_tvalid cw_tdata[*] cw_tlast gl_tvalid gl_tdata[*] gl_tlast}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Activation bus
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports {act_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {act_in[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {act_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {act_out[*]}]

# Control ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_shift ring_apply ring_din[*]}]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {ring_dout[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_dout[*]}]

# Scan ports. Every chain runs on the core clock in this mode, the
# partitions' included.
set scan_ports [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_ports
set_input_delay {*}$core_outside -min 0 $scan_ports
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Scan inputs reach only the SI pins of scan flops, whose SE is scan_en, held
# at 0 in this mode, so no path from them is taken. The equivalence proof of
# each placed netlist holds scan_en at 0 and finds the netlist equal to the
# RTL, where scan_in drives nothing; test_mode, which it holds at 0 too,
# selects clocks only. The same inputs take hold delay in shift mode that a
# setup check in this mode could not allow.
set_false_path -from $scan_ports

# Resets assert asynchronously and are released through their own
# synchronizers. Bound each one to its clock's period so that the assertion
# reaches every synchronizer and the gated handshake outputs in time, and
# drop the hold check, which has no meaning for an asynchronous pin.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports test_rst_n] $test_period
set_false_path -hold -from [get_ports test_rst_n]

# Ring to core: the apply request enters a core synchronizer, and the words it
# qualifies are held until the core acknowledges. Bound the delay to one core
# period so that the words settle before the request is seen, and drop hold,
# since the clocks are asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: the acknowledge and the status bits enter ring synchronizers.
# Bound the delay to one core period, and drop hold, since the clocks are
# asynchronous.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

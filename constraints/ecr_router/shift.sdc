# Top constraints, shift mode

# Core clock, held low in this mode. It still reaches the partitions'
# core_clk pins, against which their views time every pin as well.
set core_period 740.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test clock
set test_period 2500
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Shift phases. Phase n is created on the clock gate found behind
# u_part<n>/shift_clk through buffers, so it follows the divider wherever
# synthesis puts it. It passes test clock pulse 4j+n: rising at edge 2n+1,
# falling at 2n+2 and rising again at 2n+9.
set shift_period [expr {4 * $test_period}]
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
  set first [expr {2 * $phase + 1}]
  create_generated_clock -name shift_clk$phase -source [get_ports test_clk] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $gate
}
set_clock_uncertainty -setup 300 [get_clocks shift_clk*]
set_clock_uncertainty -hold 8 [get_clocks shift_clk*]

# Shift mode: the root muxes select the phases, and the ring domain follows
# the top's core mux onto phase 0
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops take SI and clock gates are open
set_case_analysis 1 [get_ports scan_en]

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
set shift_outside [at_mean_arrival shift_clk0]

# Functional ports, which all meet top registers on phase 0 in this mode
set functional_inputs [get_ports {ing_valid ing_data[*] ing_last cw_tready gl_tready act_in[*] ring_shift ring_apply ring_din[*]}]
set functional_outputs [get_ports {ing_ready cw_tvalid cw_tdata[*] cw_tlast gl_tvalid gl_tdata[*] gl_tlast act_out[*] ring_dout[*]}]
set_input_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $functional_inputs
set_input_delay {*}$shift_outside -min 0 $functional_inputs
set_output_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $functional_outputs
set_output_delay {*}$shift_outside -min 0 $functional_outputs


# Functional inputs at scan flops
# With scan_en held at 1 every scan flop loads SI, and the kit's setup and
# hold arcs on D, which carry no condition on SE, then guard no capture.
# Drop them on paths from the functional inputs to scan flops' D pins only.
# Every scan flop lies on a chain, and the shift simulation of the final
# netlists drives random values on these inputs while it checks every chain
# bit for bit, so a capture through D would show there.
set scan_data_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == D"]
set_false_path -from $functional_inputs -to $scan_data_pins

# Partition scan ports, which pass the top through buffers to the partition's phase
foreach phase {0 1 2 3} {
  set first [expr {8 * $phase}]
  set last [expr {$first + 7}]
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set phase_outside [at_mean_arrival shift_clk$phase]
  set_input_delay {*}$phase_outside -max [expr {0.40 * $shift_period}] $scan_inputs
  set_input_delay {*}$phase_outside -min 0 $scan_inputs
  set_output_delay {*}$phase_outside -max [expr {0.40 * $shift_period}] $scan_outputs
  set_output_delay {*}$phase_outside -min 0 $scan_outputs
}

# Top scan chains, on phase 0
set top_scan_inputs {}
set top_scan_outputs {}
for {set chain 32} {$chain <= 39} {incr chain} {
  lappend top_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend top_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $top_scan_inputs
set_input_delay {*}$shift_outside -min 0 $top_scan_inputs
set_output_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $top_scan_outputs
set_output_delay {*}$shift_outside -min 0 $top_scan_outputs

# Resets assert asynchronously and are released through their own
# synchronizers. Bound each one as in the other modes, to the period of the
# clock it serves there, and drop the hold check, which has no meaning for an
# asynchronous pin.
set ring_period 5000
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports test_rst_n] $test_period
set_false_path -hold -from [get_ports test_rst_n]

# Partitions: their views time the scan and functional pins against both
# core_clk and shift_clk. In this mode core_clk is held low and each
# partition's root mux selects its phase, so paths between the core clock and
# the phases take no single-cycle check. Bound them by the shift period rather
# than leave them open, and drop hold.
set test_clocks [get_clocks {test_clk shift_clk*}]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $test_clocks $shift_period
set_false_path -hold -from [get_clocks core_clk] -to $test_clocks
set_max_delay -ignore_clock_latency -from $test_clocks -to [get_clocks core_clk] $shift_period
set_false_path -hold -from $test_clocks -to [get_clocks core_clk]

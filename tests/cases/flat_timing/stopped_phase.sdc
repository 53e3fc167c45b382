# Phase 3 never enabled

# Hold the enable of the phase 3 gate low, read after the shift
# constraints, as a divider stuck short of phase 3 would. Partition 3's
# flops then take no clock, so the phase is empty and the check must fail.
set gate [get_cells -of_objects [get_property [get_clocks shift_clk3] sources]]
set_case_analysis 0 [get_pins -of_objects $gate -filter "name == ENA"]

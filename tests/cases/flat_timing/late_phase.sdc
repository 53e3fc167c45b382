# Phase 2 late by 400 ps

# Give the wire behind the phase 2 gate 400 ps, as a slow tree would, read
# after the shift constraints. Spacing from phase 1 grows to about 2.9 ns
# and to phase 3 shrinks to about 2.2 ns, so the spacing check must fail.
set gate [get_property [get_clocks shift_clk2] sources]
set net [get_nets -of_objects $gate]
set loads [get_pins -of_objects $net -filter "direction == input"]
set_assigned_delay -net -from $gate -to $loads 400

# Scan-path ends in shift mode

# Take hold off every end that is neither on a scan path nor a partition pin
# Functional ends keep the same hold in capture mode, where the repair on the
# routed wires weighs it against setup at SS. A partition's pins take
# shift_clk in shift mode, whose insertion differs from core_clk's. Padding
# the input ports' paths for shift mode too, whose tree runs longer, cost 160
# ps of setup in capture mode at SS (run record top-r02).
set functional_ends [get_pins -hierarchical */D]
foreach pin [get_pins -hierarchical */ENA] {
  lappend functional_ends $pin
}
foreach pin [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"] {
  if {![string match u_part* [get_full_name $pin]] && ![string match *clk [get_full_name $pin]]} {
    lappend functional_ends $pin
  }
}
set_false_path -hold -to $functional_ends

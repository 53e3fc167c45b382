# Global route setup

# Free the HB hold cells
# The stage bars DONT_USE_CELLS again right before its repairs, so the list
# is handed over as cell names without the HB cells.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {![string match HB*xp67_ASAP7_75t_* $name]} {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
puts "route_setup: [llength $::env(DONT_USE_CELLS)] cells barred, HB cells free"

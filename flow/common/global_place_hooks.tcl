# Hooks after global placement

# Stitch the scan chains, then add the spare cells, which stay off the chains
set hook_dir [file dirname [info script]]
source [file join $hook_dir scan_stitch.tcl]
source [file join $hook_dir spare_cells.tcl]

# Netlist export for simulation

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

puts "write_netlist: reading $database"
read_db $database

# Leave out taps, fill and decaps, which have no simulation model
set block [ord::get_db_block]
set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
set physical [lsearch -all -inline -regexp $masters {^(TAPCELL|FILLER|DECAP)}]

puts "write_netlist: writing $netlist without [join $physical {, }]"
write_verilog -remove_cells $physical $netlist
puts "write_netlist: done"

set check write_netlist
source scripts/common.tcl
set design [argument DESIGN]
set netlist [argument NETLIST]

load_design $design

# Taps and fill have no function, so they are left out of the simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[physical_only $master]} { lappend physical [$master getName] } }
}
write_verilog -remove_cells $physical $netlist
puts "write_netlist: $netlist from $design"

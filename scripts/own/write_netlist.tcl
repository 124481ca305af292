# =============================================================================
# write_netlist.tcl
# Verilog netlist of a database for simulation
# =============================================================================

set odb_file $::env(OWN_ODB)
set netlist  $::env(OWN_NETLIST)

if {![file exists $odb_file]} {
    puts "write_netlist: no database at $odb_file"
    exit 1
}
read_db $odb_file

# Physical-only cells have no function and no model worth simulating
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "write_netlist: $netlist from $odb_file"

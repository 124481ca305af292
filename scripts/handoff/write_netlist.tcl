# ==============================================================================
# write_netlist.tcl
# Final netlist with or without physical-only cells
# ==============================================================================

set odb_file    $::env(HANDOFF_ODB)
set cell_name   $::env(HANDOFF_CELL)
set output_file $::env(HANDOFF_OUTPUT)
set physical    $::env(HANDOFF_PHYSICAL)

if {![file exists $odb_file]} {
    puts "write_netlist: no file $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $cell_name} {
    puts "write_netlist: $odb_file holds the block [$block getName], not $cell_name"
    exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The physical netlist keeps every instance and the supply connections, as
# LVS and power analysis read it. The logical one drops taps, decaps and
# fillers, which have no function.
if {$physical} {
    write_verilog -include_pwr_gnd $output_file
    puts "write_netlist: [file tail $output_file] with every cell and the supply nets"
    exit 0
}

set removed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $output_file
puts "write_netlist: [file tail $output_file] without [llength $removed] physical-only masters"

# ==============================================================================
# write_lef.tcl
# Abstract LEF of the routed block
# ==============================================================================

set odb_file    $::env(HANDOFF_ODB)
set cell_name   $::env(HANDOFF_CELL)
set output_file $::env(HANDOFF_OUTPUT)
set clock_ports $::env(HANDOFF_CLOCK_PORTS)

if {![file exists $odb_file]} {
    puts "write_lef: no file $odb_file"
    exit 1
}
if {[llength $clock_ports] == 0} {
    puts "write_lef: no clock ports given"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $cell_name} {
    puts "write_lef: $odb_file holds the block [$block getName], not $cell_name"
    exit 1
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# The flow leaves the clock ports' signal type at SIGNAL, and
# write_abstract_lef takes each pin's USE from it. The clock ports are set to
# CLOCK in this session only, and the database file is not written.
foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "write_lef: no port $name in $odb_file"
        exit 1
    }
    $bterm setSigType CLOCK
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef $output_file
puts "write_lef: [file tail $output_file] written, [join $clock_ports {, }] as clock pins"

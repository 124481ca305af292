# ==============================================================================
# write_lef.tcl
# Abstract LEF of the routed block
# ==============================================================================

set odb_file    $::env(HANDOFF_ODB)
set output_file $::env(HANDOFF_OUTPUT)

if {![file exists $odb_file]} {
    puts "write_lef: no file $odb_file"
    exit 1
}
read_db $odb_file

write_abstract_lef $output_file
puts "write_lef: [file tail $output_file] written"

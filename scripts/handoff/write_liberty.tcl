# ==============================================================================
# write_liberty.tcl
# Timing model of the block in one mode at one corner
# ==============================================================================

set odb_file    $::env(HANDOFF_ODB)
set cell_name   $::env(HANDOFF_CELL)
set spef_file   $::env(HANDOFF_SPEF)
set sdc_file    $::env(HANDOFF_SDC)
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set output_file $::env(HANDOFF_OUTPUT)
set libraries   $::env(HANDOFF_LIBS)

if {[llength $libraries] == 0} {
    puts "write_liberty: no Liberty files for $corner"
    exit 1
}
foreach file [concat $libraries [list $odb_file $spef_file $sdc_file]] {
    if {![file exists $file]} {
        puts "write_liberty: no file $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design at the corner
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $cell_name} {
    puts "write_liberty: $odb_file holds the block [$block getName], not $cell_name"
    exit 1
}
read_spef $spef_file

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The driving cell on a clock port would add its delay to every arc of the
# model, and the integrator's clock tree drives the port instead. Its
# set_driving_cell is dropped from a copy of the stand-alone SDC.
set channel [open $sdc_file]
set lines [split [read $channel] "\n"]
close $channel

set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
        lappend clock_ports $port
    }
}
if {[llength $clock_ports] == 0} {
    puts "write_liberty: no clock on a port in $sdc_file"
    exit 1
}

set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
    puts "write_liberty: found $dropped driving cells for the clock ports $clock_ports"
    exit 1
}

set model_sdc [file rootname $output_file]_model.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as
# scan_en holds it in shift mode, and a model written so has no arcs for the
# registers behind the gates, among them the ends of scan chains 0 to 15.
# The gates' SE pins are held at 0 in this session, so that the gates pass
# both edges as the open gates do. In the functional mode they are at 0
# already. The enables stay timed, as sign-off times them in both modes.
set gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
set gate_tests [get_pins -of_objects $gates -filter "name == SE"]
if {[llength $gate_tests] != [llength $gates]} {
    puts "write_liberty: [llength $gates] clock gates but [llength $gate_tests] SE pins"
    exit 1
}
if {[llength $gates] > 0} {
    set_case_analysis 0 $gate_tests
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

# The model is written before anything else is timed in the session,
# because a timing update ahead of write_timing_model raised its tables by
# up to 16 ps at SS. The checks below therefore come after it.
write_timing_model -library_name ${cell_name}_${mode}_$corner -cell_name $cell_name $output_file
file delete $model_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set closed {}
foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set value [get_property $output arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        lappend closed [get_full_name $gate]
    }
}
if {[llength $closed] > 0} {
    puts "write_liberty: [llength $closed] of [llength $gates] clock gates pass no rising edge, first [lindex $closed 0]"
    exit 1
}

# ------------------------------------------------------------------------------
# Supply pins and footprint
# ------------------------------------------------------------------------------

# write_timing_model lists the supply ports as signal inputs and gives the
# area of the cells alone. The supplies become pg_pin groups, and the area
# that of the die, as a macro's model is expected to carry.
set die [$block getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]

set channel [open $output_file]
set text [read $channel]
close $channel

if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    puts "write_liberty: no nom_voltage in the model"
    exit 1
}

set voltages {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    set count [regsub "    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}" $text $pg_pin text]
    if {$count != 1} {
        puts "write_liberty: supply pin $name not found in the model"
        exit 1
    }
    append voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
}

regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$voltages" text
if {[regsub {(\n\s*area\s*:\s*)[0-9.]+[ \t]*;?} $text [format {\1%.4f;} $area] text] != 1} {
    puts "write_liberty: no cell area in the model"
    exit 1
}
regsub {comment\s*:\s*"";} $text "comment : \"Generated by scripts/handoff/write_liberty.tcl from [file tail $odb_file], mode $mode, with $corner parasitics\";" text

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "write_liberty: [file tail $output_file] written in mode $mode at $corner, [llength $gates] clock gates passing both edges, clock ports [join $clock_ports {, }] undriven"

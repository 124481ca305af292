# ==============================================================================
# write_sdc.tcl
# Stand-alone SDC of one mode at one corner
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
    puts "write_sdc: no Liberty files for $corner"
    exit 1
}
foreach file [concat $libraries [list $odb_file $spef_file $sdc_file]] {
    if {![file exists $file]} {
        puts "write_sdc: no file $file"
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
    puts "write_sdc: $odb_file holds the block [$block getName], not $cell_name"
    exit 1
}
read_spef $spef_file

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as
# scan_en holds it in shift mode, and the registers behind the gate go
# unclocked. The gates' SE pins are held at 0 in this session, so that the
# gates pass both edges as the open gates do, and the clock arrivals below
# are those that sign-off times. In the functional mode they are at 0
# already. These lines are left out of the output.
set gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
set gate_tests [get_pins -of_objects $gates -filter "name == SE"]
if {[llength $gate_tests] != [llength $gates]} {
    puts "write_sdc: [llength $gates] clock gates but [llength $gate_tests] SE pins"
    exit 1
}
if {[llength $gates] > 0} {
    set_case_analysis 0 $gate_tests
}

# ------------------------------------------------------------------------------
# Constraints as sign-off reads them
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built    1
source $sdc_file

set raw_file $output_file.raw
write_sdc -no_timestamp -digits 4 $raw_file

# ------------------------------------------------------------------------------
# Port delays as numbers
# ------------------------------------------------------------------------------

# OpenSTA adds the clock arrival at a reference pin, taken on the same
# min or max side as the delay, to an input delay and subtracts it from an
# output delay, with no reconvergence credit. The arrival is folded into the
# number here, which makes the file valid at this corner only.
proc arrival {pin side edge} {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
        error "reference pin $pin not found"
    }
    set value [get_property $pins arrival_${side}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at $pin ($value)"
    }
    return $value
}

set channel [open $raw_file]
set text [read $channel]
close $channel
regsub -all {\\\n\s*} $text { } text

set gate_names {}
foreach pin $gate_tests {
    dict set gate_names [get_full_name $pin] 1
}

set resolved 0
set released 0
set lines {}
foreach line [split $text "\n"] {
    if {[regexp {^set_case_analysis 0 \[get_pins \{([^\}]+)\}\]$} $line -> pin] && [dict exists $gate_names $pin]} {
        incr released
        continue
    }
    if {![string match "*-reference_pin*" $line]} {
        lappend lines $line
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
              $line -> command value options pin objects]} {
        puts "write_sdc: unexpected line: $line"
        exit 1
    }
    set edge [expr {[regexp {(^| )-clock_fall( |$)} $options] ? "fall" : "rise"}]
    set sides {}
    foreach side {min max} {
        if {[regexp "(^| )-${side}( |\$)" $options]} {
            lappend sides $side
        }
    }
    if {[llength $sides] == 0} {
        set sides {min max}
    }
    regsub -all {(^| )-(min|max)(?= |$)} $options {} options
    foreach side $sides {
        set shift [arrival $pin $side $edge]
        set number [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
        lappend lines [format "%s %.4f %s -%s %s" $command $number [string trim $options] $side $objects]
        incr resolved
    }
}

if {$released != [llength $gate_tests]} {
    puts "write_sdc: $released of [llength $gate_tests] clock gate SE lines found in the written SDC"
    exit 1
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set content [join $lines "\n"]
foreach pattern {{-reference_pin} {(^|\n)\s*(source|read_sdc)\s} {/opt/}} {
    if {[regexp -- $pattern $content match]} {
        puts "write_sdc: '[string trim $match]' left in the output"
        exit 1
    }
}

# write_sdc gives values in the units of the first library read, so the
# file states them for a reader whose libraries differ.
set time_unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set capacitance_unit "[sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"

set header [list \
    "# [file tail $output_file]" \
    "# Generated by scripts/handoff/write_sdc.tcl from [file tail $sdc_file]," \
    "# mode $mode, with $corner parasitics, on [file tail $odb_file]." \
    "# Port delays include the mean clock arrival at $corner, so the file is" \
    "# valid at that corner only." \
    "set_units -time $time_unit -capacitance $capacitance_unit"]

set channel [open $output_file w]
puts $channel [join $header "\n"]
puts $channel $content
close $channel
file delete $raw_file
puts "write_sdc: $resolved port delays resolved, [file tail $output_file] written"

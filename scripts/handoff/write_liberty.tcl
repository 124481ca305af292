# ==============================================================================
# write_liberty.tcl
# Timing model of the block in one mode at one corner
# ==============================================================================

set odb_file    $::env(HANDOFF_ODB)
set cell_name   $::env(HANDOFF_CELL)
set spef_file   $::env(HANDOFF_SPEF)
set port_spef   $::env(HANDOFF_PORT_SPEF)
set sdc_file    $::env(HANDOFF_SDC)
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set output_file $::env(HANDOFF_OUTPUT)
set libraries   $::env(HANDOFF_LIBS)

if {[llength $libraries] == 0} {
    puts "write_liberty: no Liberty files for $corner"
    exit 1
}
foreach file [concat $libraries [list $odb_file $spef_file $port_spef $sdc_file]] {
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

source [file join [file dirname [info script]] model_sdc.tcl]

set model_sdc [file rootname $output_file]_model.sdc
if {[catch {model_sdc $sdc_file $model_sdc} clocks]} {
    puts "write_liberty: $clocks"
    exit 1
}
set clock_ports [dict keys $clocks]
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

# write_timing_model swaps the SDC's derates out of the session while it
# times the model, so the tool's arcs carry none. After an earlier timing
# update in the same session its clock-to-output arcs took up part of the
# late derate (up to 16 ps at SS), apparently from the arrivals of that
# update, so the model is written before anything else is timed. Its values
# are replaced below.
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
# Derated arcs
# ------------------------------------------------------------------------------

# Every value of the model is taken again from flat timing in this session,
# with the derates back in place: setup arcs from late data and early clock,
# hold arcs from early data and late clock, the clock tree early for its
# minimum and late for its maximum, and clock-to-output late. The flat
# clock-to-output also holds the wire from the driver to the port, which the
# tool's tables leave out (36.9 ps on scan_out[2] of Release 1.1 at SS). With
# the input delays and the clock uncertainty at 0, a setup arc is the period
# less the setup slack at the port and a hold arc is the negative hold slack.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

set channel [open $output_file]
set model_lines [split [read $channel] "\n"]
close $channel

# Arcs of the model
set arcs {}
set loads {}
set pin ""
foreach line $model_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*timing\(\) \{} $line]} {
        set related ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        if {[dict exists $arcs $pin $type] && [dict get $arcs $pin $type] ne $related} {
            puts "write_liberty: $pin has $type arcs to [dict get $arcs $pin $type] and $related"
            exit 1
        }
        dict set arcs $pin $type $related
    }
    if {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index] && $pin ne ""} {
        foreach load [split $index ,] {
            dict set loads [format %.5f $load] $pin 1
        }
    }
}

set_clock_uncertainty 0 [all_clocks]
set outputs {}
dict for {pin types} $arcs {
    dict for {type related} $types {
        if {$type in {setup_rising hold_rising}} {
            set_input_delay 0 -clock [get_clocks [dict get $clocks $related]] [get_ports $pin]
        } elseif {$type eq "rising_edge"} {
            lappend outputs $pin
        } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
            puts "write_liberty: unexpected timing type $type on $pin"
            exit 1
        }
    }
}

# Checks and clock tree
set values {}
dict for {pin types} $arcs {
    dict for {type related} $types {
        switch $type {
            setup_rising {
                set period [get_property [get_clocks [dict get $clocks $related]] period]
                foreach rf {rise fall} {
                    set slack [get_property [get_ports $pin] slack_max_$rf]
                    if {[finite $slack]} {
                        dict set values "$pin $type ${rf}_constraint" [expr {$period - $slack}]
                    }
                }
            }
            hold_rising {
                foreach rf {rise fall} {
                    set slack [get_property [get_ports $pin] slack_min_$rf]
                    if {[finite $slack]} {
                        dict set values "$pin $type ${rf}_constraint" [expr {-$slack}]
                    }
                }
            }
            min_clock_tree_path - max_clock_tree_path {
                set clock [get_clocks [dict get $clocks $pin]]
                set fall_edge [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 1]]
                set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
                foreach rf {rise fall} {
                    set latencies {}
                    foreach sink [all_registers -clock $clock -clock_pins] {
                        set arrival [get_property $sink arrival_${side}_$rf]
                        if {[finite $arrival]} {
                            lappend latencies [expr {$rf eq "rise" ? $arrival : $arrival - $fall_edge}]
                        }
                    }
                    if {[llength $latencies] > 0} {
                        dict set values "$pin $type cell_$rf" [tcl::mathfunc::$side {*}$latencies]
                    }
                }
            }
        }
    }
}

# Clock-to-output at each load of the tables. OpenSTA keeps a net's reduced
# parasitics, with the port load that they were reduced for, across a new
# set_load, so the output nets' parasitics are read again after each load.
dict for {load pins} $loads {
    set_load -pin_load $load [get_ports $outputs]
    read_spef $port_spef
    foreach pin [dict keys $pins] {
        set port_pin [sta::find_pin $pin]
        foreach rf {rise fall} {
            set arrival [get_property $port_pin arrival_max_$rf]
            set slew [get_property $port_pin slew_max_$rf]
            if {[finite $arrival] && [finite $slew]} {
                dict set values "$pin rising_edge cell_$rf $load" $arrival
                dict set values "$pin rising_edge ${rf}_transition $load" $slew
            }
        }
    }
}

# Values replaced table by table
set derated {}
set used {}
set replaced 0
set type ""
foreach line $model_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    }
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(\w+)\((\w+)\) \{$} $line -> table]} {
        set index {}
    }
    regexp {^\s*index_1\("([^"]*)"\);} $line -> index
    if {[regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
        set numbers {}
        set keys [expr {$type eq "rising_edge" ? [lmap load [split $index ,] {format %.5f $load}] : [list ""]}]
        if {[llength $keys] == 0} {
            puts "write_liberty: $pin $type $table has no loads"
            exit 1
        }
        foreach key $keys {
            set name [string trim "$pin $type $table $key"]
            if {$type eq "" || ![dict exists $values $name]} {
                puts "write_liberty: no flat timing for $name"
                exit 1
            }
            lappend numbers [format %.5f [dict get $values $name]]
            dict set used $name 1
        }
        set line "${indent}values(\"[join $numbers ,]\");"
        incr replaced [llength $numbers]
    }
    lappend derated $line
}
set unused {}
foreach name [dict keys $values] {
    if {![dict exists $used $name]} {
        lappend unused $name
    }
}
if {[llength $unused] > 0} {
    puts "write_liberty: flat timing has [llength $unused] values with no table in the model, first [lindex $unused 0]"
    exit 1
}

set channel [open $output_file w]
puts -nonewline $channel [join $derated "\n"]
close $channel
puts "write_liberty: $replaced values of [dict size $arcs] pins taken from flat timing with the derates"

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

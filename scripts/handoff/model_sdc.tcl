# ==============================================================================
# model_sdc.tcl
# Constraints of a timing model session
# ==============================================================================

# The driving cell on a clock port would add its delay to every arc of the
# model, and the integrator's clock tree drives the port instead, so its
# set_driving_cell is dropped from the copy of the stand-alone SDC.
#
# The set_max_delay -ignore_clock_latency of the reset ports is dropped too.
# A Liberty arc cannot carry it, and write_timing_model writes the same
# recovery arc, timed against the clock, with or without it. Flat timing
# times that recovery check only without it.
#
# Returns the clock of each clock port as a dictionary.
proc model_sdc {sdc_file output_file} {
    set channel [open $sdc_file]
    set lines [split [read $channel] "\n"]
    close $channel

    set clocks {}
    foreach line $lines {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock port]} {
            dict set clocks $port $clock
        }
    }
    if {[dict size $clocks] == 0} {
        error "no clock on a port in $sdc_file"
    }

    set kept {}
    set drivers 0
    set bounds 0
    foreach line $lines {
        if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && [dict exists $clocks $port]} {
            incr drivers
            continue
        }
        if {[regexp {^set_max_delay -ignore_clock_latency -from (\[list )?\[get_ports \{[^\}]+\}\]} $line]
            && ![string match "* -to *" $line]} {
            incr bounds
            continue
        }
        lappend kept $line
    }
    if {$drivers != [dict size $clocks]} {
        error "found $drivers driving cells for the clock ports [dict keys $clocks]"
    }
    if {$bounds == 0} {
        error "no set_max_delay on the reset ports in $sdc_file"
    }

    set channel [open $output_file w]
    puts $channel [join $kept "\n"]
    close $channel
    return $clocks
}

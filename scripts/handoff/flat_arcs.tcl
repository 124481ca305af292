# ==============================================================================
# flat_arcs.tcl
# Flat timing reports of the port arcs
# ==============================================================================

set odb_file   $::env(HANDOFF_ODB)
set spef_file  $::env(HANDOFF_SPEF)
set port_spef  $::env(HANDOFF_PORT_SPEF)
set sdc_file   $::env(HANDOFF_SDC)
set libraries  $::env(HANDOFF_LIBS)
set view_file  $::env(HANDOFF_VIEW)
set report_dir $::env(HANDOFF_REPORTS)
set done_file  $::env(HANDOFF_OUTPUT)

if {[llength $libraries] == 0} {
    puts "flat_arcs: no Liberty files"
    exit 1
}
foreach file [concat $libraries [list $odb_file $spef_file $port_spef $sdc_file $view_file]] {
    if {![file exists $file]} {
        puts "flat_arcs: no file $file"
        exit 1
    }
}

# Smallest and largest load of each kind of clock-to-output table in the view
set channel [open $view_file]
set loads {}
foreach {match index} [regexp -all -inline -- {index_1\("([^"]*)"\)} [read $channel]] {
    set index [split $index ,]
    lappend loads [string trim [lindex $index 0]] [string trim [lindex $index end]]
}
close $channel
set loads [lsort -real -unique $loads]
if {[llength $loads] == 0} {
    puts "flat_arcs: no table loads in $view_file"
    exit 1
}

file delete -force $report_dir
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_db $odb_file
read_spef $spef_file

source [file join [file dirname [info script]] model_sdc.tcl]
if {[catch {model_sdc $sdc_file $report_dir/session.sdc} clocks]} {
    puts "flat_arcs: $clocks"
    exit 1
}
read_sdc $report_dir/session.sdc

# The clock gates pass both edges in shift mode, as in the sessions that
# write the views
set gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
if {[llength $gates] > 0} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
}

# ------------------------------------------------------------------------------
# Input checks
# ------------------------------------------------------------------------------

# One path group for each input and edge, whose worst path gives the arc
set inputs {}
foreach port [all_inputs] {
    if {![dict exists $clocks [get_name $port]]} {
        lappend inputs $port
    }
}
foreach port $inputs {
    foreach rf {rise fall} {
        group_path -name "[get_name $port] $rf" -${rf}_from $port
    }
}
report_checks -path_delay max -group_path_count 1 -digits 4 > $report_dir/inputs_max.rpt
report_checks -path_delay min -group_path_count 1 -digits 4 > $report_dir/inputs_min.rpt

# ------------------------------------------------------------------------------
# Clock-to-output
# ------------------------------------------------------------------------------

# At the SDC's loads first, then at the smallest and largest load of the
# view's tables. OpenSTA keeps a net's reduced parasitics, with the port load
# that they were reduced for, across a new set_load, so the output nets'
# parasitics are read again after each load. Each load costs a full timing
# update, which is why the inner loads are left out.
set outputs [all_outputs]
foreach load [concat sdc $loads] {
    if {$load ne "sdc"} {
        set_load -pin_load $load $outputs
        read_spef $port_spef
    }
    foreach side {max min} {
        set report $report_dir/outputs_${side}_$load.rpt
        close [open $report w]
        foreach port $outputs {
            foreach rf {rise fall} {
                report_checks -${rf}_to $port -path_delay $side -digits 4 -fields {slew} >> $report
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

dict for {port clock} $clocks {
    report_clock_latency -clock [get_clocks $clock] -digits 4 > $report_dir/clock_$port.rpt
}

set channel [open $done_file w]
puts $channel "flat timing of [file tail $odb_file] with [file tail $sdc_file] and [file tail $spef_file]: [llength $inputs] inputs, [llength $outputs] outputs, loads $loads and the SDC's"
close $channel
puts "flat_arcs: reports in $report_dir"

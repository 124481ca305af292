# =============================================================================
# utilization.tcl
# Core utilization of a placed or final database
# =============================================================================

set odb_file     $::env(OWN_ODB)
set figure_file  $::env(OWN_FIGURE)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze to hold the final cells, taps and
# SRAMs at 52%. One point is about 280 um2 of cells, or 3% of their area, so
# a change of outline or a real growth of the netlist breaks the band.
set target      52.0
set tolerance   1.0

proc verdict {status message} {
    global figure_file
    set channel [open $figure_file w]
    puts $channel "utilization: $status, $message"
    close $channel
    puts [expr {$status eq "pass" ? "ok    $message" : "FAIL  $message"}]
    puts "utilization: $status"
    exit [expr {$status eq "pass" ? 0 : 1}]
}

if {![file exists $odb_file]} {
    verdict FAIL "cannot run, no file $odb_file"
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

read_db $odb_file
set block [ord::get_db_block]

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Fill and decaps are CORE_SPACER in the kit and are left out
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [area $master]}]
    } elseif {[$master isCore] && $type ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0 || $cell_area <= 0} {
    verdict FAIL "cannot run, core of $core_area um2 and cells of $cell_area um2 in $odb_file"
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set low  [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]

puts [format "      standard cells %9.1f um2" $cell_area]
puts [format "      taps           %9.1f um2" $tap_area]
puts [format "      macros         %9.1f um2" $macro_area]
puts [format "      core           %9.1f um2" $core_area]

set message [format "%.1f%% of the core (cells %.0f, taps %.0f, SRAMs %.0f over %.0f um2), expected %.1f%% +/- %.1f" \
    $utilization $cell_area $tap_area $macro_area $core_area $target $tolerance]
if {$utilization < $low || $utilization > $high} {
    verdict FAIL $message
}
verdict pass $message

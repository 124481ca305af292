# =============================================================================
# utilization.tcl
# Core utilization of a placed or final database
# =============================================================================

set odb_file     $::env(OWN_ODB)
set outline_file $::env(OWN_OUTLINE)
set figure_file  $::env(OWN_FIGURE)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The band is the one that the floorplan check applies at placement, and
# it covers about 0.2 either way on the cell growth factor.
set target      52.0
set tolerance   5.0
set cell_growth 1.25
set sram_area   702.24
set sram_count  8

proc verdict {status message} {
    global figure_file
    set channel [open $figure_file w]
    puts $channel "utilization: $status, $message"
    close $channel
    puts [expr {$status eq "pass" ? "ok    $message" : "FAIL  $message"}]
    puts "utilization: $status"
    exit [expr {$status eq "pass" ? 0 : 1}]
}

foreach file [list $odb_file $outline_file] {
    if {![file exists $file]} {
        verdict FAIL "cannot run, no file $file"
    }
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

# ------------------------------------------------------------------------------
# Expected figure of this outline
# ------------------------------------------------------------------------------

# The outline formula gives the target when the cells grow by the planned
# factor. A core widened for the SRAM row scales the figure down with it.
set synth_area ""
set channel [open $outline_file]
foreach line [split [read $channel] "\n"] {
    regexp {^\s*SYNTH_CELL_AREA\s*=\s*([0-9.]+)} $line -> synth_area
}
close $channel
if {$synth_area eq ""} {
    verdict FAIL "cannot run, no SYNTH_CELL_AREA in $outline_file"
}

set formula_area [expr {($synth_area * $cell_growth + $sram_count * $sram_area) / ($target / 100.0)}]
set row_limited  [expr {$core_area > 1.03 * $formula_area}]
set expected     [expr {$row_limited ? $target * $formula_area / $core_area : $target}]
set low          [expr {$expected - $tolerance}]
set high         [expr {$expected + $tolerance}]

puts [format "      standard cells %9.1f um2" $cell_area]
puts [format "      taps           %9.1f um2" $tap_area]
puts [format "      macros         %9.1f um2" $macro_area]
puts [format "      core           %9.1f um2 (outline formula %.1f um2%s)" $core_area $formula_area \
    [expr {$row_limited ? ", widened for the SRAM row" : ""}]]

set message [format "%.1f%% of the core (cells %.0f, taps %.0f, SRAMs %.0f over %.0f um2), expected %.1f%% +/- %.1f" \
    $utilization $cell_area $tap_area $macro_area $core_area $expected $tolerance]
if {$utilization < $low || $utilization > $high} {
    verdict FAIL $message
}
verdict pass $message

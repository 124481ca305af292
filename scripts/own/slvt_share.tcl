# =============================================================================
# slvt_share.tcl
# Share of SLVT cells among the standard cells
# =============================================================================

set odb_file    $::env(OWN_ODB)
set figure_file $::env(OWN_FIGURE)
set limit       35.0

proc verdict {status message} {
    global figure_file
    set channel [open $figure_file w]
    puts $channel "slvt_share: $status, $message"
    close $channel
    puts [expr {$status eq "pass" ? "ok    $message" : "FAIL  $message"}]
    puts "slvt_share: $status"
    exit [expr {$status eq "pass" ? 0 : 1}]
}

if {![file exists $odb_file]} {
    verdict FAIL "cannot run, no database at $odb_file"
}
read_db $odb_file

# ------------------------------------------------------------------------------
# Count by threshold voltage
# ------------------------------------------------------------------------------

# Fill, decaps (CORE_SPACER) and taps are left out. Every other standard
# cell must carry one of the three suffixes.
set count {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr count $vt
    } else {
        lappend unknown [$master getName]
    }
}

if {[llength $unknown] > 0} {
    verdict FAIL "cannot run, [llength $unknown] cells of no known Vt, such as [lindex [lsort -unique $unknown] 0]"
}
set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$total == 0} {
    verdict FAIL "cannot run, no standard cells in $odb_file"
}

dict for {vt cells} $count {
    puts [format "      %-3s %7d cells  %5.1f%%" $vt $cells [expr {100.0 * $cells / $total}]]
}

# ------------------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------------------

set share [expr {100.0 * [dict get $count SL] / $total}]
set message [format "%.1f%% SLVT (%d of %d cells, fill and taps excluded), limit %.0f%%" \
    $share [dict get $count SL] $total $limit]
if {$share > $limit} {
    verdict FAIL $message
}
verdict pass $message

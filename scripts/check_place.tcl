# ==============================================================================
# check_place.tcl
# Constraint, macro and supply checks of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAMANDER_STAGE).odb $::env(SCAMANDER_STAGE).sdc

set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read as sign-off reads the functional mode. A name that matches nothing
# leaves an STA warning in this log, which make checks afterwards.
# Unconstrained endpoints are judged by the sign-off tool's early run.
set ::env(SIGNOFF_MODE) func
source $::env(SCAMANDER_SDC)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros: [expr {[llength $boxes] / 2}]"
if {[llength $boxes] != 16} {
    fail "expected 8 SRAMs, found [expr {[llength $boxes] / 2}]"
}

# Legal rows and sites for every standard cell
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_supplies > 0} {
    fail "$open_supplies supply pins are not connected"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        fail "supply net $net_name has no block pin"
    }
}

if {$failures > 0} {
    puts "check_place: $failures failures"
    exit 1
}
puts "check_place: passed"

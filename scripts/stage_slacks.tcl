# ==============================================================================
# stage_slacks.tcl
# Endpoint slacks of one flow stage, for margin derivation
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAMANDER_STAGE_ODB) 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(SCAMANDER_SDC)
set_propagated_clock [all_clocks]

switch $::env(SCAMANDER_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        if {[catch {estimate_parasitics -global_routing} error]} {
            read_guides $::env(RESULTS_DIR)/route.guide
            estimate_parasitics -global_routing
        }
    }
    default {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(SCAMANDER_PARASITICS)
        }
    }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The worst endpoints at each corner, one line each
set count $::env(SCAMANDER_ENDPOINTS)
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        report_checks -path_delay $side -corner $corner -group_path_count $count \
            -endpoint_path_count 1 -format end > $::env(SCAMANDER_OUTPUT)_${corner}_${side}.txt
    }
}

# Full paths to the named endpoints, if any
if {[info exists ::env(SCAMANDER_PATHS_TO)]} {
    foreach pin $::env(SCAMANDER_PATHS_TO) {
        report_checks -path_delay max -corner slow -to $pin -fields {slew cap input_pins fanout} -digits 1 \
            >> $::env(SCAMANDER_OUTPUT)_paths.txt
    }
}

# Wire capacitance (fF) and pin bounding box (um) of every signal net at the
# slow corner
if {[info exists ::env(SCAMANDER_NET_CAPS)]} {
    set corner [sta::find_scene slow]
    set channel [open $::env(SCAMANDER_NET_CAPS) w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        set hpwl [expr {[ord::dbu_to_microns [$box dx]] + [ord::dbu_to_microns [$box dy]]}]
        puts $channel [format "%s %.2f %.4f %d %.3f %.3f %.3f %.3f" [$net getName] $hpwl \
            [expr {1e15 * [$sta_net wire_capacitance $corner max]}] [$net getITermCount] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    close $channel
}

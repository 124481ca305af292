# ==============================================================================
# clock.tcl
# SRAM clock pins, port budgets and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM's clock gate (u_macro_gate) is fed from the net that clocks the
# gate of its input register and placed beside the macro's clock pin, so
# that the macro is clocked about one gate delay ahead of that register.
# This gives its inputs their 50 ps of hold, where a shared leaf net (25 fF
# a macro) made it 160 ps late. The gate drives the pin's 25 fF alone:
# ICGx8DC gives about 30 ps of slew there at TT, where the ICGx1 of
# synthesis gives over 100.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
    utl::error FLW 947 "clock: no master ICGx8DC_ASAP7_75t_L"
}
set row_height [ord::microns_to_dbu $::scamander::row_height]
dict for {name root_name} $::scamander::sram_clocks {
    set inst    [$block findInst $name]
    set wrapper [string range $name 0 end-[string length .u_macro]]
    set input   [$block findInst "$wrapper.u_input_gate.u_icg"]
    set gate    [$block findInst "$wrapper.u_macro_gate.u_icg"]
    if {$input eq "NULL" || $gate eq "NULL"} {
        utl::error FLW 943 "clock: no input register gate or macro gate found for $name"
    }
    set source [[$input findITerm CLK] getNet]
    if {[::scamander::clock_root [$input findITerm CLK]] ne $root_name} {
        utl::error FLW 945 "clock: the gate of $wrapper is not clocked from $root_name"
    }

    # Beside the pin, on the channel side of the macro
    set pin   [$inst findITerm clk]
    set box   [$pin getBBox]
    set macro [$inst getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
        set x [expr {[$macro xMin] - [ord::microns_to_dbu 4.0]}]
    } else {
        set x [expr {[$macro xMax] + [ord::microns_to_dbu 3.0]}]
    }
    set y [expr {$pin_y - 2 * $row_height}]

    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $source
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    utl::info FLW 944 "clock: $name on [$gate getName] from [$source getName]"
}

source [file join [file dirname [info script]] clock_leaves.tcl]

global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
source $::env(SCAMANDER_SDC)
estimate_parasitics -placement

# Tree balance and leaf drive, on propagated clocks
source [file join [file dirname [info script]] clock_balance.tcl]
clock_leaves::restore
detailed_placement
source $::env(SCAMANDER_SDC)
estimate_parasitics -placement

# Scan chain ends on registers near the mean arrival, and scan port buffers
source [file join [file dirname [info script]] scan_ends.tcl]
detailed_placement
estimate_parasitics -placement

# Hold repair may use the kit's smallest delay cell, which the platform's
# *xp* pattern bars. The scan hops miss hold by up to 50 ps after the tree,
# and a delay cell mends such a hop with fewer cells than BUFx2. Given all
# four, the resizer took HB4xp67 (7 sites) for each of 7,625 fixes at a
# 22 ps margin, 5.6% of the cell area, which the fixed outline cannot hold.
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]

# Slew, capacitance, fanout and setup are repaired on the parasitics of a
# global route. Nets that cross over an SRAM of the north row detour once
# routed, and the placement estimate missed 103 ps of one such path in runs
# 4 and 5, where the global-route estimate caught 72 ps of it.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold is repaired on the placement estimate: on global-route parasitics the
# resizer took about a second for each of the 8,459 hold endpoints. The
# margin is 2 ps above the global-route stage's, so that the endpoints that
# this repair leaves at its margin stay above that stage's after the global
# route. Of the worst 1,000 hold endpoints in runs 4 and 5, 90% lost less
# than 0.8 ps between the two stages, and none more than 5.0 ps.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

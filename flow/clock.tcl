# ==============================================================================
# clock.tcl
# SRAM clock pins, port budgets and repair after the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that clocks the gate of its input register, so that the macro is clocked
# about one gate delay ahead of that register. This gives its inputs their
# 50 ps of hold, where a shared leaf net (25 fF a macro) made it 160 ps late.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set row_height [ord::microns_to_dbu $::scamander::row_height]
set index 0
dict for {name root_name} $::scamander::sram_clocks {
    set inst    [$block findInst $name]
    set wrapper [string range $name 0 end-[string length .u_macro]]
    set gate    [$block findInst "$wrapper.u_input_gate.u_icg"]
    if {$gate eq "NULL"} {
        utl::error FLW 943 "clock: no input register gate found for $name"
    }
    set source [[$gate findITerm CLK] getNet]
    if {[::scamander::clock_root [$gate findITerm CLK]] ne $root_name} {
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

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    set net    [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    utl::info FLW 944 "clock: $name on clkbuf_sram_$index from [$source getName]"
    incr index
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

# Scan chain ends on registers near the mean arrival, and scan port buffers
source [file join [file dirname [info script]] scan_ends.tcl]
detailed_placement
estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which the platform's *xp*
# pattern bars. The scan hops miss hold by up to 50 ps after the tree, and a
# delay cell mends such a hop with fewer cells than BUFx2.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair on global-route parasitics. Nets that cross over an SRAM of the
# north row detour on extraction, and the placement estimate saw one such
# path 103 ps better than extraction did in runs 4 and 5, where the global
# route saw 72 ps of that loss. Slew, capacitance and fanout go first (to
# the margins of config_route.mk), then setup and hold.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

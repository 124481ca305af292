# ==============================================================================
# eco.tcl
# Repair on the routed block from extracted parasitics, then reroute
# ==============================================================================
#
# Run by make after detailed routing and filler placement (flow/flow.mk,
# stage eco). It reads 5_3_fillcell.odb with the parasitics that
# flow/extract.tcl wrote for it, and writes 5_4_eco.odb, which the stage then
# installs as 5_route.odb for metal fill, the final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# As in the clock tree stage: hold repair may use the kit's delay cells
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# The corners that the platform's read_liberty.tcl defined
proc eco_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

# ------------------------------------------------------------------------------
# 1. Timing on extracted parasitics
# ------------------------------------------------------------------------------

eco_read_spef $results/5_4_eco_before.spef
eco_report "before repair"

# A clean block is kept as routed, since the round reroutes the whole block
set misses [dict create \
    setup       [sta::endpoint_violation_count max] \
    hold        [sta::endpoint_violation_count min] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count]]
utl::info FLW 973 "eco: misses before repair: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
    utl::info FLW 974 "eco: nothing to repair, the routed database is kept"
    orfs_write_db $results/5_4_eco.odb
    orfs_write_sdc $results/5_4_eco.sdc
    exit
}

# ------------------------------------------------------------------------------
# 2. Repair
# ------------------------------------------------------------------------------

# State of every cell and the pins of every net before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set nets_before [$net getName] [net_signature $net]
}

global_route -start_incremental

repair_design_helper
repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# 3. Legalization of new and resized cells only
# ------------------------------------------------------------------------------

# Locking every other cell here would change the status of every instance
# inside the incremental route. A round that did so, after extracting in the
# same session, saw 617,774 violations at 30% of its first detailed-route
# pass, against 504 for an unchanged block, so both are avoided. The
# incremental legalizer moves only cells that are not legal.
detailed_placement -incremental
check_placement -verbose

# ------------------------------------------------------------------------------
# 4. Reroute of the nets that changed
# ------------------------------------------------------------------------------

set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        dict set touched $name $net
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 971 "eco: $changed_cells cells new, resized or moved; [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/eco_maze.log -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop with DRT-1231 on a pin of an untouched net that has
# lost its access point, as run 4 did. The pin is named only in the log, so
# it is read from there, its net's wires are dropped, and the route is run
# again. This retry has not yet been run.
proc eco_detailed_route {route_args} {
    set log [file join $::env(LOG_DIR) 5_4_eco.log]
    set dropped {}
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return
        }
        if {![string match *DRT-1231* $message] || ![file readable $log]} {
            error $message
        }
        set stream [open $log]
        set text [read $stream]
        close $stream
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        set pin [lindex $pins end]
        if {$pin eq "" || $pin in $dropped} {
            error $message
        }
        lappend dropped $pin
        set name $pin
        set split [string last / $name]
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "eco: no instance for pin $pin after DRT-1231"
        }
        set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::warn FLW 975 "eco: wires of [$net getName] dropped after DRT-1231 on $pin, routing again"
    }
    error "eco: detailed route stopped with DRT-1231 on [llength $dropped] pins"
}

eco_detailed_route $route_args

# Rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
    eco_detailed_route $route_args
}

if {![design_is_routed]} {
    utl::error FLW 972 "eco: the block has unrouted nets after the round"
}
check_antennas -report_file $reports/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# 5. Timing after the round
# ------------------------------------------------------------------------------

# The database is written ahead of extraction, which reorders its wires
report_design_area
orfs_write_db $results/5_4_eco.odb
orfs_write_sdc $results/5_4_eco.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco_after.spef
eco_read_spef $results/5_4_eco_after.spef
eco_report "after repair"

# ==============================================================================
# port_clear.tcl
# ECO: port registers cleared from the synchronized reset
# ==============================================================================
#
# Applied once to each level's routed database of commit 6fd32a1, by
# scripts/eco/port_clear.sh. That layout cleared wld_ready, csc_out_valid,
# ring_out_valid and ring_out_sof from a copy of each reset synchronizer's
# second stage, which the sign-off's crossings check refuses, because the
# first stage then feeds two flops. The RTL of the next commit clears them
# from the second stage itself. This script removes both copies and their
# tie cells, moves the copies' loads to the second stages' outputs, and
# reroutes the nets that changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

set_propagated_clock [all_clocks]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

set touched {}
set moved 0
foreach {copy_name stage_name} {
    u_core_reset.port_reset$_DFF_PN1_ u_core_reset.reset$_DFF_PN1_
    u_ring_reset.port_reset$_DFF_PN1_ u_ring_reset.reset$_DFF_PN1_
} {
    set copy  [$block findInst $copy_name]
    set stage [$block findInst $stage_name]
    if {$copy eq "NULL" || $stage eq "NULL"} {
        utl::error FLW 1001 "port_clear: $copy_name or $stage_name is not in the database"
    }
    set copy_out  [[$copy findITerm QN] getNet]
    set stage_out [[$stage findITerm QN] getNet]
    set tie_net   [[$copy findITerm RESETN] getNet]
    if {[[$copy getMaster] getName] ne [[$stage getMaster] getName]
        || [[$copy findITerm D] getNet] ne [[$stage findITerm D] getNet]
        || [[$copy findITerm SETN] getNet] ne [[$stage findITerm SETN] getNet]} {
        utl::error FLW 1002 "port_clear: $copy_name is not a copy of $stage_name"
    }
    dict set touched [$stage_out getName] $stage_out

    foreach iterm [$copy_out getITerms] {
        if {[$iterm getInst] eq $copy} {
            continue
        }
        $iterm disconnect
        $iterm connect $stage_out
        incr moved
    }

    # The copy's own inputs lose a load
    foreach pin {D SETN CLK} {
        set net [[$copy findITerm $pin] getNet]
        if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL" && [$net getSigType] ne "CLOCK"} {
            dict set touched [$net getName] $net
        }
    }

    set ties {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm getInst] ne $copy} {
            lappend ties [$iterm getInst]
        }
    }
    if {[llength $ties] != 1 || ![string match TIEHI* [[[lindex $ties 0] getMaster] getName]]} {
        utl::error FLW 1003 "port_clear: the RESETN of $copy_name is not on one tie cell"
    }
    odb::dbInst_destroy $copy
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $copy_out
    odb::dbNet_destroy $tie_net
    utl::info FLW 1004 "port_clear: $copy_name and its tie cell removed, its loads moved to [$stage_out getName]"
}
utl::info FLW 1005 "port_clear: $moved loads moved, [dict size $touched] nets to reroute"

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The holes of the removed cells
filler_placement $::env(FILL_CELLS)
check_placement

global_route -end_incremental -congestion_report_file $reports/congestion_port_clear.rpt

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] reroute.tcl]
eco_reroute 5_5_port_clear

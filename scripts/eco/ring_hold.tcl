# ==============================================================================
# ring_hold.tcl
# ECO: hold delay on the ring input registers of scamander_l4
# ==============================================================================
#
# Applied by scripts/eco/ring_hold.sh to the derivative's routed database
# after the port clear ECO. Sign-off timed four inputs of the ring node's
# first line register short at FF, in both modes: ring_in_data[6], [0] and
# [4] and ring_in_sof, which the SDC times against the clock pin of
# u_ring_node.line_data[6][4], while the first line register's own clock
# pins arrive about 37 ps later. This script puts two hold buffers in front
# of each of the four D pins, next to the register, and reroutes the nets
# that changed. The ring clock's period is 5 ns, so the delay costs no
# setup that matters.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

set_propagated_clock [all_clocks]

# Registers whose D input takes the delay, as sign-off named them
set registers {
    u_ring_node.line_data[0][6]$_DFF_P_
    u_ring_node.line_data[0][0]$_DFF_P_
    u_ring_node.line_sof[0]$_DFF_P_
    u_ring_node.line_data[0][4]$_DFF_P_
}
set buffers_per_pin 2
set master_name HB1xp67_ASAP7_75t_R

set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
    utl::error FLW 1101 "ring_hold: no cell $master_name"
}

global_route -start_incremental

# Cells and their places before the change, to find what legalizing moves
set places {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set places [$inst getName] [$inst getLocation]
    }
}

set touched {}
set added 0
foreach name $registers {
    # The database keeps bus brackets escaped
    set register [$block findInst $name]
    if {$register eq "NULL"} {
        set register [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$register eq "NULL"} {
        utl::error FLW 1102 "ring_hold: $name is not in the database"
    }
    set d_pin [$register findITerm D]
    set net   [$d_pin getNet]
    dict set touched [$net getName] $net
    lassign [$register getLocation] x y
    set driven $net
    $d_pin disconnect
    for {set i 0} {$i < $buffers_per_pin} {incr i} {
        set buffer   [odb::dbInst_create $block $master "ring_hold_${added}"]
        set new_net  [odb::dbNet_create $block "ring_hold_net_${added}"]
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set touched [$new_net getName] $new_net
        set driven $new_net
        incr added
    }
    $d_pin connect $driven
    utl::info FLW 1103 "ring_hold: $buffers_per_pin x $master_name in front of $name/D"
}

# Room for the buffers: fillers out, the new cells legalized with every
# other cell held in place, fillers back
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
remove_fillers
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement

# A cell that legalizing moved loses the wires of its nets
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        continue
    }
    if {[$inst getLocation] ne [dict get $places $name]} {
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                dict set touched [$net getName] $net
            } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                utl::error FLW 1104 "ring_hold: legalizing moved $name, a clock sink or clock cell"
            }
        }
    }
}
utl::info FLW 1105 "ring_hold: $added buffers added, $moved cells moved, [dict size $touched] nets to reroute"

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental -congestion_report_file $reports/congestion_ring_hold.rpt

source [file join [file dirname [info script]] reroute.tcl]
eco_reroute 5_6_ring_hold

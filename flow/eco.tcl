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
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]

# The corners that the platform's read_liberty.tcl defined
proc eco_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# The misses count after report_check_types, which the fanout count needs
# first (it crashes otherwise)
proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}

proc eco_misses {} {
    return [dict create \
        setup       [sta::endpoint_violation_count max] \
        hold        [sta::endpoint_violation_count min] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
}

# State of a cell, and the pins of a net
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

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

# ------------------------------------------------------------------------------
# 1. Timing on extracted parasitics
# ------------------------------------------------------------------------------

eco_read_spef $results/5_4_eco_before.spef
eco_report "before repair"

# A clean block is kept as routed
set misses [eco_misses]
utl::info FLW 973 "eco: misses before repair: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
    utl::info FLW 974 "eco: nothing to repair, the routed database is kept"
    orfs_write_db $results/5_4_eco.odb
    orfs_write_sdc $results/5_4_eco.sdc
    exit
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# ------------------------------------------------------------------------------
# 2. Repair in place: threshold-voltage swaps only
# ------------------------------------------------------------------------------

# The global router's callbacks on a swap need its route in memory, so the
# incremental route is opened here. It is closed only in section 3: closing
# it drops the detailed wires of every net on a changed cell, which run 5's
# first in-place repair did, leaving its 20 nets open at sign-off.
global_route -start_incremental

# Wire of every net (its count of path entries), to check that the in-place
# repair changed none
proc eco_wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return [$wire count]
}
set wires_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set wires_before [$net getName] [eco_wire_state $net]
    }
}

# The fastest flavor of a master with the same footprint and pins: ASAP7 names
# its flavors by suffix (_R, _L, _SL) and draws them alike.
proc eco_fastest_flavor {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor]} {
        return ""
    }
    if {$flavor eq "SL"} {
        return ""
    }
    set db [ord::get_db]
    set faster [$db findMaster "${stem}SL"]
    if {$faster eq "NULL"} {
        return ""
    }
    if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
        return ""
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        lappend pins [$mterm getName]
    }
    set faster_pins {}
    foreach mterm [$faster getMTerms] {
        lappend faster_pins [$mterm getName]
    }
    if {[lsort $pins] ne [lsort $faster_pins]} {
        return ""
    }
    return $faster
}

# Worst hold slack (ps) of the paths through a driver pin
proc eco_hold_through {pin} {
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {[llength $ends] == 0} {
        return 1e9
    }
    return [sta::time_sta_ui [sta::PathEnd_slack [lindex $ends 0]]]
}

# A faster flavor shortens hold paths too. A swap that takes the hold slack
# through its cell below ECO_HOLD_MARGIN, and lower than it was, is undone,
# so that the in-place step never spends the hold margin that the clock tree
# and global route stages left.
proc eco_swap_keeping_hold {inst pin faster} {
    set master [$inst getMaster]
    set before [eco_hold_through $pin]
    $inst swapMaster $faster
    set after [eco_hold_through $pin]
    if {$after < $::env(ECO_HOLD_MARGIN) && $after < $before} {
        $inst swapMaster $master
        utl::info FLW 987 [format "eco: %s kept as %s, hold through it would fall from %.1f to %.1f ps" \
            [$inst getName] [$master getName] $before $after]
        return 0
    }
    return 1
}

# Setup: every combinational cell on a path under the margin takes its
# fastest flavor, path by path, until no path is under the margin. The
# resizer's own VT swap move is not used: it updates the global route as it
# goes, which dropped the wires of 15 nets in run 5. A path lists its pins
# from the endpoint back through the clock tree; the cells before its
# startpoint are its data path.
proc eco_swap_setup {margin} {
    set swapped {}
    set kept {}
    for {set round 0} {$round < 20} {incr round} {
        set ends [find_timing_paths -path_delay max -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1]
        set progress 0
        foreach end $ends {
            set path [sta::PathEnd_path $end]
            set start [sta::Path_pin [sta::Path_start_path $path]]
            foreach pin [sta::Path_pins $path] {
                if {$pin eq $start} {
                    break
                }
                if {![sta::Pin_is_driver $pin]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
                if {[dict exists $swapped [$inst getName]]} {
                    continue
                }
                set master [$inst getMaster]
                if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
                    continue
                }
                set faster [eco_fastest_flavor $master]
                if {$faster eq ""} {
                    continue
                }
                if {[dict exists $kept [$inst getName]]} {
                    continue
                }
                if {![eco_swap_keeping_hold $inst $pin $faster]} {
                    dict set kept [$inst getName] 1
                    continue
                }
                dict set swapped [$inst getName] "[$master getName] -> [$faster getName]"
                set progress 1
            }
        }
        if {!$progress} {
            break
        }
    }
    dict for {name change} $swapped {
        utl::info FLW 986 "eco: setup $name $change"
    }
    return [dict size $swapped]
}

# ECO_IN_PLACE = 0 skips the swaps, so that the rerouting round can be
# probed on a routed block whose misses the swaps would close
set in_place [expr {![info exists ::env(ECO_IN_PLACE)] || $::env(ECO_IN_PLACE) != 0}]
if {$in_place} {
    eco_swap_setup $::env(ECO_SETUP_MARGIN)
}

# Slew and capacitance: the driver of each violating pin's net takes its
# fastest flavor, which drives harder from the same place. The violating
# pins are read from the checks' report, one per line.
proc eco_violating_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

set swapped_drivers {}
set violating {}
if {$in_place} {
    set violating [eco_violating_pins]
}
if {$in_place && [llength $violating] != [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
    utl::warn FLW 983 "eco: [llength $violating] violating pins read from the report"
}
foreach name $violating {
    set pin [get_pins $name]
    set net [sta::Pin_net $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [sta::Pin_instance $driver]]
        if {[dict exists $swapped_drivers [$inst getName]]} {
            continue
        }
        set faster [eco_fastest_flavor [$inst getMaster]]
        if {$faster eq ""} {
            utl::warn FLW 977 "eco: driver [$inst getName] of $name has no faster flavor"
            continue
        }
        set change "[[$inst getMaster] getName] -> [$faster getName]"
        if {[eco_swap_keeping_hold $inst $driver $faster]} {
            dict set swapped_drivers [$inst getName] $change
        }
    }
}
dict for {name change} $swapped_drivers {
    utl::info FLW 978 "eco: driver $name $change"
}

# Only masters changed: check that no cell moved and every footprint held
set changed_masters 0
foreach inst [$block getInsts] {
    set before [dict get $cells_before [$inst getName]]
    set state [cell_state $inst]
    if {[lrange $state 1 end] ne [lrange $before 1 end]} {
        utl::error FLW 979 "eco: [$inst getName] moved in the in-place repair"
    }
    if {[lindex $state 0] ne [lindex $before 0]} {
        set was [[ord::get_db] findMaster [lindex $before 0]]
        if {[$was getWidth] != [[$inst getMaster] getWidth]} {
            utl::error FLW 980 "eco: [$inst getName] changed footprint in the in-place repair"
        }
        incr changed_masters
    }
}
set changed_wires 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [dict get $wires_before [$net getName]] ne [eco_wire_state $net]} {
        utl::warn FLW 984 "eco: wire of [$net getName] changed in the in-place repair"
        incr changed_wires
    }
}
if {$changed_wires > 0} {
    utl::error FLW 985 "eco: $changed_wires wires changed in the in-place repair"
}

eco_report "after the in-place repair ($changed_masters masters swapped, wires unchanged)"
set misses [eco_misses]
utl::info FLW 981 "eco: misses after the in-place repair: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
    utl::info FLW 982 "eco: closed by $changed_masters flavor swaps; no cell moved and no wire changed"
    report_design_area
    orfs_write_db $results/5_4_eco.odb
    orfs_write_sdc $results/5_4_eco.sdc
    exit
}

# ------------------------------------------------------------------------------
# 3. Repair with moves, then legalization and reroute
# ------------------------------------------------------------------------------

# The round's repair judges new and moved nets by their estimate. On the
# first pass of scamander_l4 it took the head path from -8.5 to -16.6 ps
# once rerouted and extracted, so the database before the round is written
# here and kept if the round ends with less setup slack.
set inplace_setup [worst_slack -max]
set inplace_hold  [worst_slack -min]
orfs_write_db $results/5_4_eco_inplace.odb
orfs_write_sdc $results/5_4_eco_inplace.sdc

# The incremental route opened in section 2 stays open for this round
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

repair_design_helper
repair_timing -setup -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -verbose -hold_margin $::env(ECO_HOLD_MARGIN)

# Locking every other cell here would change the status of every instance
# inside the incremental route. A round that did so, after extracting in the
# same session, saw 617,774 violations at 30% of its first detailed-route
# pass, against 504 for an unchanged block, so both are avoided. The
# incremental legalizer moves only cells that are not legal.
detailed_placement -incremental
check_placement -verbose

# Reroute of the nets that changed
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

# Closing the incremental route also drops the wires of the nets on the
# cells swapped in section 2, which the detailed route then routes again
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -output_maze $results/eco_maze.log -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
# The round has a bounded number of passes and must end clean, so that one
# that does not converge stops here with an error instead of passing on.
lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)

# Pin shape of a placed cell, in the row orientations
proc eco_pin_box {inst box} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    switch [$inst getOrient] {
        R0 {}
        MX {
            lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
        }
        MY {
            lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
        }
        R180 {
            lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
            lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
        }
        default {
            utl::error FLW 990 "eco: [$inst getName] has orientation [$inst getOrient]"
        }
    }
    lassign [$inst getLocation] x y
    return [list [expr {$xl + $x}] [expr {$yl + $y}] [expr {$xh + $x}] [expr {$yh + $y}]]
}

# Nets whose wire has a point on a gcell edge inside one of their pins
proc eco_split_pin_nets {block} {
    set grid [$block getGCellGrid]
    set edges_x {}
    foreach x [$grid getGridX] {
        dict set edges_x $x 1
    }
    set edges_y {}
    foreach y [$grid getGridY] {
        dict set edges_y $y 1
    }

    set layer_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
                         $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set split {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set points {}
        set layer ""
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $layer_codes} {
                set layer [$decoder getLayer]
            } elseif {$opcode in $point_codes} {
                lassign [$decoder getPoint] x y
                if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
                    lappend points $layer $x $y
                }
            }
        }
        if {$points eq {}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    lassign [eco_pin_box $inst $box] xl yl xh yh
                    foreach {layer x y} $points {
                        if {$layer ne [$box getTechLayer]} {
                            continue
                        }
                        if {([dict exists $edges_x $x] && $x > $xl && $x < $xh && $y >= $yl && $y <= $yh)
                            || ([dict exists $edges_y $y] && $y > $yl && $y < $yh && $x >= $xl && $x <= $xh)} {
                            dict set split [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return $split
}

# Wires that the router cannot take back as they are. It holds the tapered
# pin connections of a routed clock net to the clock rule's double spacing,
# which kept 538 M1 and 784 M2 violations at the rails through both passes
# of run 4's round. It stops with DRT-1231 on a pin whose wire an earlier
# route split on a gcell edge inside that pin, once a later pass puts a
# worker edge there (pass 3 in runs 4 and 5, on the D and SI pins of two scan
# flops). Nets of the second kind are dropped ahead of every detailed route
# and routed afresh. The clock nets keep their wires and lose their rule for
# the round only: dropping them, as the first pass of scamander_l4 did,
# rerouted all 558 over the whole die, took 51 minutes and moved the
# clock arrivals, which cost 8 ps of setup.
proc eco_drop_wires {} {
    set block [ord::get_db_block]
    set split [eco_split_pin_nets $block]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set ::eco_clock_rules [$net getName] [$net getNonDefaultRule]
            $net setNonDefaultRule NULL
        }
        if {[dict exists $split [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 989 "eco: [dict size $::eco_clock_rules] clock nets routed as they are, without their rule; wires of [dict size $split] nets split in a pin dropped"
}

proc eco_restore_rules {} {
    set block [ord::get_db_block]
    dict for {name rule} $::eco_clock_rules {
        [$block findNet $name] setNonDefaultRule $rule
    }
    utl::info FLW 975 "eco: rule of [dict size $::eco_clock_rules] clock nets restored"
}

set ::eco_clock_rules {}

# Should DRT-1231 still stop the route, every signal wire is dropped and the
# block is routed afresh from its global route, as the route stage routes it.
# That fallback has not yet been run.
proc eco_detailed_route {route_args} {
    eco_drop_wires
    if {![catch {detailed_route {*}$route_args} message]} {
        return
    }
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    utl::warn FLW 976 "eco: DRT-1231; all $dropped signal wires dropped, routing the block from its global route"
    detailed_route {*}$route_args
}

eco_detailed_route $route_args

# Rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
    eco_detailed_route $route_args
}

eco_restore_rules

if {![design_is_routed]} {
    utl::error FLW 972 "eco: the block has unrouted nets after the round"
}
set channel [open $reports/5_4_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    utl::error FLW 988 "eco: $violations routing violations after $::env(ECO_ROUTE_END_ITERATION) passes, the round did not converge"
}
check_antennas -report_file $reports/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# 4. Timing after the round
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

set round_setup [worst_slack -max]
set round_hold  [worst_slack -min]
if {$round_setup <= $inplace_setup || $round_hold < min($inplace_hold, $::env(ECO_HOLD_MARGIN))} {
    utl::warn FLW 991 [format "eco: the round took setup from %.1f to %.1f ps and hold from %.1f to %.1f ps; the database before it is kept" \
                           $inplace_setup $round_setup $inplace_hold $round_hold]
    file copy -force $results/5_4_eco_inplace.odb $results/5_4_eco.odb
    file copy -force $results/5_4_eco_inplace.sdc $results/5_4_eco.sdc
} else {
    utl::info FLW 992 [format "eco: the round took setup from %.1f to %.1f ps and hold from %.1f to %.1f ps" \
                           $inplace_setup $round_setup $inplace_hold $round_hold]
}

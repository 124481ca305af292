# ==============================================================================
# reroute.tcl
# Detailed reroute of an ECO on a routed database
# ==============================================================================
#
# Sourced by the ECO scripts in this folder after their netlist change and
# incremental global route. eco_reroute STEM routes the nets whose wires the
# change removed, fails on an unrouted net or a routing violation, and
# writes STEM.odb and STEM.sdc to the results folder.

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

proc eco_reroute {stem} {
    set results $::env(RESULTS_DIR)
    set reports $::env(REPORTS_DIR)
    set ::eco_clock_rules {}

    set route_args [list -output_drc $reports/${stem}_drc.rpt -output_maze $results/${stem}_maze.log \
                        -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
    if {[env_var_exists_and_non_empty OR_SEED]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    eco_drop_wires
    detailed_route {*}$route_args
    eco_restore_rules

    if {![design_is_routed]} {
        utl::error FLW 1006 "$stem: the block has unrouted nets"
    }
    set channel [open $reports/${stem}_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$violations > 0} {
        utl::error FLW 1007 "$stem: $violations routing violations after the reroute"
    }
    global_connect
    report_design_area
    orfs_write_db $results/${stem}.odb
    orfs_write_sdc $results/${stem}.sdc
}

# ==============================================================================
# clock_leaves.tcl
# Leaf clock buffers moved to the middle of their registers
# ==============================================================================

# The tree builder can leave a leaf buffer at one end of its registers:
# run 3 had a cascade leaf whose farthest register lay 79 um from the buffer,
# and that register's clock pin missed the 60 ps slew limit at TT. A leaf
# buffer whose registers lie more than 50 um away is moved to the middle of
# their bounding box, which roughly halves the longest branch. Where the
# registers still lie more than 50 um from the middle, the leaf is split in
# two along its longer side, each half with its own buffer at its middle:
# run 6 had a ring_clk leaf of 11 registers over 108 um, whose far pins
# reached 61.2 ps at TT with the buffer in the middle.
#
# Every leaf buffer then becomes a BUFx6f. The tree builder takes BUFx12
# throughout, and the 898 register leaves of release 1.0 (about 10
# registers and 10 fF each) drew 1.5 mW of internal power on the workload.
# At those loads BUFx6f is as fast as BUFx12 (19.1 and 22.1 ps at 11.5 fF,
# TT) with the same input pin, for about half its internal energy, so the
# tree's balance and the parent nets stay as they were.
#
# A leaf whose clock pins then see more than 50 ps of slew at SS on the
# placement estimate gets its BUFx12 back, once the clocks are propagated.
# The first pass of scamander_l4 had a ring_clk leaf of 16 registers, a
# reset synchronizer 36 um away and a dummy load, whose BUFx6f gave 75 ps
# there and 61.9 ps at TT once routed. Routed TT slew came out at 0.48 to
# 1.04 times the SS placement estimate, so 50 ps stays under the 60 ps limit.

namespace eval clock_leaves {
    variable reach [ord::microns_to_dbu 50.0]
}

proc clock_leaves::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_leaves::drives_anything {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc clock_leaves::move {} {
    variable reach
    set moved 0
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks $inst
            } elseif {![drives_anything $inst]} {
                # A dummy load that the tree builder added for balance
                continue
            } else {
                set leaf 0
            }
        }
        if {!$leaf || $driver eq "" || [llength $sinks] == 0
            || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }

        lassign [centre $driver] driver_x driver_y
        set xs {}
        set ys {}
        set farthest 0
        foreach sink $sinks {
            lassign [centre $sink] x y
            lappend xs $x
            lappend ys $y
            set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        if {$farthest <= $reach} {
            continue
        }

        place_at_middle $driver $sinks
        utl::info FLW 946 [format "clock_leaves: %s moved, farthest register %.1f um away before" \
                               [$driver getName] [ord::dbu_to_microns $farthest]]
        incr moved

        set farthest [farthest_from $driver $sinks]
        if {$farthest > $reach} {
            split $driver $net $sinks
            utl::info FLW 948 [format "clock_leaves: %s split, farthest register %.1f um from the middle" \
                                   [$driver getName] [ord::dbu_to_microns $farthest]]
            incr split
        }
    }
    utl::info FLW 947 "clock_leaves: $moved leaf buffers moved, $split of them split"
}

proc clock_leaves::size {} {
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    if {$master eq "NULL"} {
        utl::error FLW 949 "clock_leaves: no master BUFx6f_ASAP7_75t_L"
    }
    set sized 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set leaf 1
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getMaster] isSequential]} {
                incr sinks
            } elseif {[drives_anything $inst]} {
                set leaf 0
            }
        }
        if {!$leaf || $driver eq "" || $sinks == 0
            || [[$driver getMaster] getName] ne "BUFx12_ASAP7_75t_L"} {
            continue
        }
        $driver swapMaster $master
        incr sized
    }
    utl::info FLW 950 "clock_leaves: $sized leaf buffers sized to BUFx6f"
}

proc clock_leaves::restore {} {
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set restored 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getMaster] isSequential] && [$iterm getMTerm] ne "NULL"
                      && [[$iterm getMTerm] getName] eq "CLK"} {
                set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
                set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx6f_ASAP7_75t_L" || $worst <= 50.0} {
            continue
        }
        $driver swapMaster $master
        utl::info FLW 955 [format "clock_leaves: %s back to BUFx12, %.1f ps at its clock pins" \
                               [$driver getName] $worst]
        incr restored
    }
    utl::info FLW 956 "clock_leaves: $restored leaf buffers back to BUFx12"
}

proc clock_leaves::place_at_middle {inst sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [centre $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
}

proc clock_leaves::farthest_from {inst sinks} {
    lassign [centre $inst] inst_x inst_y
    set farthest 0
    foreach sink $sinks {
        lassign [centre $sink] x y
        set farthest [expr {max($farthest, abs($x - $inst_x) + abs($y - $inst_y))}]
    }
    return $farthest
}

# The registers beyond the median of the longer side move to a twin of the
# buffer, fed from the same net
proc clock_leaves::split {driver net sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [centre $sink] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ranked [lsort -integer -index 1 [lmap sink $sinks {list $sink [lindex [centre $sink] $axis]}]]
    set half [expr {[llength $ranked] / 2}]
    set near [lmap entry [lrange $ranked 0 [expr {$half - 1}]] {lindex $entry 0}]
    set far  [lmap entry [lrange $ranked $half end] {lindex $entry 0}]

    set block [ord::get_db_block]
    set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    set twin_net [odb::dbNet_create $block "[$net getName]_split"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach sink $far {
        foreach iterm [$sink getITerms] {
            if {[$iterm getNet] eq $net} {
                $iterm disconnect
                $iterm connect $twin_net
            }
        }
    }
    place_at_middle $driver $near
    place_at_middle $twin $far
}

clock_leaves::move
clock_leaves::size

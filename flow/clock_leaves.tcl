# ==============================================================================
# clock_leaves.tcl
# Leaf clock buffers moved to the middle of their registers
# ==============================================================================

# The tree builder can leave a leaf buffer at one end of its registers:
# run 3 had a cascade leaf whose farthest register lay 79 um from the buffer,
# and that register's clock pin missed the 60 ps slew limit at TT. A leaf
# buffer whose registers lie more than 50 um away is moved to the middle of
# their bounding box, which roughly halves the longest branch.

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

        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set box [$driver getBBox]
        $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
        $driver setPlacementStatus PLACED
        utl::info FLW 946 [format "clock_leaves: %s moved, farthest register %.1f um away before" \
                               [$driver getName] [ord::dbu_to_microns $farthest]]
        incr moved
    }
    utl::info FLW 947 "clock_leaves: $moved leaf buffers moved"
}

clock_leaves::move

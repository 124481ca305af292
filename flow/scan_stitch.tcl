# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Chains per clock, and the first chain index of each
set chain_count {clk 16 ring_clk 1}
set chain_first {clk 0 ring_clk 16}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Scan flops that a net reaches through at most a few gates
proc next_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$depth > 0 && ![[$inst getMaster] isSequential]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_flops [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Driver cells left with no load once a port has been taken off their net
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_drivers $input
    }
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [::scamander::clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        utl::error FLW 931 "scan_stitch: [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    dict lappend flops $root $inst
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# A synchronizer's first stage must shift only into its own second stage,
# so the two go into a chain together as one unit.
set second_stage {}
foreach inst [concat {*}[dict values $flops]] {
    if {![regexp {(^|\.)stage1\$} [$inst getName]]} {
        continue
    }
    set next [next_flops [output_net $inst QN] 3]
    if {[llength $next] != 1} {
        utl::error FLW 932 "scan_stitch: synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set second_stage $inst [lindex $next 0]
}
set paired [dict values $second_stage]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Each clock's flops are cut into stripes of equal count from west to east.
# A chain runs north through the west half of its stripe and back south
# through the east half, so both its ends lie near the south edge.
dict for {clock members} $flops {
    set units {}
    foreach inst $members {
        if {$inst in $paired} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend unit [dict get $second_stage $inst]
        }
        lassign [centre $inst] x y
        lappend units [list $x $y $unit]
    }
    set units [lsort -integer -index 0 $units]

    set count [dict get $chain_count $clock]
    set total [llength $members]
    set stripes {}
    set stripe {}
    set filled 0
    foreach unit $units {
        lappend stripe $unit
        incr filled [llength [lindex $unit 2]]
        if {$filled >= $total * ([llength $stripes] + 1) / $count && [llength $stripes] < $count - 1} {
            lappend stripes $stripe
            set stripe {}
        }
    }
    lappend stripes $stripe

    set chain [dict get $chain_first $clock]
    foreach stripe $stripes {
        set half [expr {[llength $stripe] / 2}]
        set north [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        set order {}
        foreach unit [concat $north $south] {
            lappend order {*}[lindex $unit 2]
        }
        if {[llength $order] == 0} {
            utl::error FLW 933 "scan_stitch: chain $chain on $clock has no flops"
        }

        # Scan input to the first flop
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        [[lindex $order 0] findITerm SI] connect $net

        # Flop to flop, through QN, so the chain inverts at every stage
        for {set index 1} {$index < [llength $order]} {incr index} {
            set previous [lindex $order [expr {$index - 1}]]
            [[lindex $order $index] findITerm SI] connect [output_net $previous QN]
        }

        # Last flop to the scan output, in place of the RTL's tie-off
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        if {$tie_net ne "NULL"} {
            remove_dead_drivers $tie_net
        }
        $scan_out connect [output_net [lindex $order end] QN]

        utl::info FLW 934 [format "scan_stitch: chain %2d on %-8s %5d flops" $chain $clock [llength $order]]
        incr chain
    }
}

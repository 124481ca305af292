# ==============================================================================
# clock_balance.tcl
# Delay chain of the ungated register tree trimmed
# ==============================================================================

# The tree builder balances each branch against the others by chains of
# delay buffers (CTS-0033), from its own estimate of the branches. It matches
# the means, but the late end of a delayed branch then launches into the
# early end of the others: on the first pass of scamander_l4 at SS the head
# role register, behind six buffers ahead of the ungated tree, was clocked
# 77 ps after the cascade adder that it feeds, and the lanes' stage4_first,
# behind one buffer ahead of its control gate, 51 ps after the accumulators.
# Each chain loses its last buffers, one at a time, until the latest
# register behind it is clocked no later than the mean of the gated
# registers at SS.

namespace eval clock_balance {}

proc clock_balance::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc clock_balance::delay_buffer {inst} {
    return [string match delaybuf_* [$inst getName]]
}

proc clock_balance::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Delay chains, each from its first buffer to its last
proc clock_balance::chains {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![delay_buffer $inst]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set source [driver $input]
        if {$source ne "NULL" && [delay_buffer [$source getInst]]} {
            continue
        }
        set chain [list $inst]
        while 1 {
            set net [output [lindex $chain end]]
            set loads [lsearch -all -inline -not [$net getITerms] [driver $net]]
            if {[llength $loads] != 1 || ![delay_buffer [[lindex $loads 0] getInst]]} {
                break
            }
            lappend chain [[lindex $loads 0] getInst]
        }
        lappend chains $chain
    }
    return $chains
}

proc clock_balance::arrival {inst} {
    return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] arrival_max_rise]
}

proc clock_balance::register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]
                  && [$inst findITerm CLK] ne "NULL"}]
}

# Latest register clocked through a net, across buffers and gates
proc clock_balance::latest {net} {
    set latest 0.0
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[register $inst]} {
                set latest [expr {max($latest, [arrival $inst])}]
            } elseif {[set next [output $inst]] ne "NULL"} {
                lappend nets $next
            }
        }
    }
    return $latest
}

# Mean clock arrival of the registers behind a clock gate on clk
proc clock_balance::gated_mean {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![register $inst]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set gate [driver [$clock getNet]]
        set gated 0
        for {set depth 0} {$gate ne "NULL" && $depth < 32} {incr depth} {
            set cell [$gate getInst]
            if {[string match ICG* [[$cell getMaster] getName]]} {
                set gated 1
                break
            }
            set input [$cell findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set gate [driver [$input getNet]]
        }
        if {$gated && [::scamander::clock_root $clock] eq "clk"} {
            set sum [expr {$sum + [arrival $inst]}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 951 "clock_balance: no gated registers on clk"
    }
    return [expr {$sum / $count}]
}

proc clock_balance::remove {inst} {
    set input [[$inst findITerm A] getNet]
    set output [output $inst]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc clock_balance::trim {} {
    set chains [chains]
    set total [tcl::mathop::+ 0 {*}[lmap chain $chains {llength $chain}]]
    set mean [gated_mean]
    set removed 0
    foreach chain $chains {
        set name [[lindex $chain 0] getName]
        set length [llength $chain]
        set before ""
        while {[llength $chain] > 0} {
            set latest [latest [output [lindex $chain end]]]
            if {$before eq ""} {
                set before $latest
            }
            if {$latest <= $mean} {
                break
            }
            remove [lindex $chain end]
            set chain [lrange $chain 0 end-1]
            incr removed
            estimate_parasitics -placement
        }
        if {[llength $chain] < $length} {
            utl::info FLW 953 [format "clock_balance: chain from %s from %d to %d buffers, latest register %.1f ps before, gated mean %.1f ps" \
                                   $name $length [llength $chain] $before $mean]
        }
    }
    utl::info FLW 954 "clock_balance: $removed of $total delay buffers taken off"
}

clock_balance::trim

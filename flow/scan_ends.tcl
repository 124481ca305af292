# ==============================================================================
# scan_ends.tcl
# Scan chain ends near the mean clock arrival, and buffers at the scan ports
# ==============================================================================
#
# Sourced by clock.tcl once the tree is built and the SDC is read again, and
# before timing repair.
#
# The first and the last flop of a chain are port registers (scan_in to SI,
# QN to scan_out), and the sign-off clock check holds every port register to
# 5% of the period around the mean clock arrival. Chains are stitched by
# location before the tree exists, so an end can fall on an early or a late
# branch. Here each end that lies outside a tighter window is exchanged for a
# flop from the same end of its chain whose arrival lies near the mean: that
# flop is taken out of its place and put at the end. Synchronizer stages are
# never moved, so a first stage still shifts only into its own second stage.
#
# Then every scan port gets a buffer of its own, as a port that switches must
# have one: scan_in to a buffer to the first SI, the last QN to a buffer to
# scan_out.

namespace eval scan_ends {
    # Ends are kept within this distance of the mean at every corner (s)
    variable window      15e-12
    # How far into the chain a replacement is sought, in flops
    variable reach       80
    variable port_buffer BUFx2_ASAP7_75t_R
    variable chains      {clk {0 15} ring_clk {16 16}}
}

# Scan flop SI pins that a net reaches through buffers
proc scan_ends::si_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[si_loads [$out getNet]]
            }
        }
    }
    return $found
}

proc scan_ends::qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# The chain of a scan input port as a list of flops
proc scan_ends::chain {index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set order {}
    set seen {}
    while {1} {
        set loads [si_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] != 1} {
            utl::error FLW 951 "scan_ends: chain $index forks after [llength $order] flops"
        }
        set inst [[lindex $loads 0] getInst]
        if {[dict exists $seen [$inst getName]]} {
            utl::error FLW 952 "scan_ends: chain $index loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend order $inst
        set net [qn_net $inst]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {[llength $order] == 0 || ![reaches_port [qn_net [lindex $order end]] $out]} {
        utl::error FLW 953 "scan_ends: chain $index does not end on scan_out\[$index\]"
    }
    return $order
}

# Whether a net reaches a port directly or through buffers
proc scan_ends::reaches_port {net bterm} {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getName] eq [$net getName]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && [reaches_port $out $bterm]} {
                return 1
            }
        }
    }
    return 0
}

# Drivers left with no load once a pin has been taken off their net
proc scan_ends::remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    # A register is never removed, even if its output is left unread
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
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
        remove_dead $input
    }
}

proc scan_ends::reconnect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    if {$old ne "NULL" && [$old getName] ne [$net getName]} {
        remove_dead $old
    }
}

# A net that keeps loads once its port has moved away must not keep the
# port's name, or the netlist writer joins it to the port and the port gets
# two drivers.
proc scan_ends::release_port_name {net bterm} {
    if {[$net getName] eq [$bterm getName]} {
        regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base index
        $net rename "${base}_inner_$index"
    }
}

proc scan_ends::synchronizer {inst} {
    return [regexp {(^|\.)stage[12]($|\$)} [$inst getName]]
}

proc scan_ends::distance {a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    return [expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}]
}

# Largest distance of a flop's clock arrival from the mean over the corners
proc scan_ends::pin_key {name} {
    return [string map {\\ ""} $name]
}

proc scan_ends::offset {latencies means inst} {
    set pin [pin_key "[$inst getName]/CLK"]
    if {![dict exists $latencies $pin]} {
        return Inf
    }
    set worst 0.0
    dict for {corner time} [dict get $latencies $pin] {
        set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
    }
    return $worst
}

# A flop from the first (or last) reach of the chain, within the window and
# nearest the present end; the position in the chain, or -1
proc scan_ends::replacement {order latencies means at_head} {
    variable window
    variable reach
    set count [llength $order]
    set end [lindex $order [expr {$at_head ? 0 : $count - 1}]]
    set best -1
    set best_distance Inf
    for {set step 1} {$step < min($reach, $count - 1)} {incr step} {
        set position [expr {$at_head ? $step : $count - 1 - $step}]
        set inst [lindex $order $position]
        set before [lindex $order [expr {$position - 1}]]
        set after [lindex $order [expr {$position + 1}]]
        if {[synchronizer $inst] || [synchronizer $before] || ($after ne "" && [synchronizer $after])} {
            continue
        }
        if {[offset $latencies $means $inst] > $window} {
            continue
        }
        set distance [distance $inst $end]
        if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
    }
    return $best
}

# Take the flop at a position out of the chain, joining its neighbours
proc scan_ends::take_out {order position} {
    set inst [lindex $order $position]
    set feed [[$inst findITerm SI] getNet]
    set next [lindex $order [expr {$position + 1}]]
    reconnect [$next findITerm SI] $feed
    return [lreplace $order $position $position]
}

proc scan_ends::place_beside {buffer inst} {
    set location [$inst getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

proc scan_ends::move_ends {} {
    variable window
    variable chains
    set block [ord::get_db_block]
    set moved 0
    dict for {clock range} $chains {
        lassign [::clock_arrival::measure $clock] name by_pin means
        # Latencies by the clock pin's name without escapes, which the
        # database keeps and the timer drops
        set pins {}
        dict for {pin corners} $by_pin {
            dict set pins [pin_key [sta::get_full_name $pin]] $corners
        }
        if {[dict size $means] == 0} {
            utl::error FLW 954 "scan_ends: no clock arrival for $clock; the tree must be built first"
        }
        utl::info FLW 955 "scan_ends: mean arrival of $clock: [dict map {c t} $means {format %.1f [expr {$t * 1e12}]}] ps"
        lassign $range first last
        for {set index $first} {$index <= $last} {incr index} {
            set order [chain $index]

            # Head
            set head [lindex $order 0]
            set head_offset [offset $pins $means $head]
            if {$head_offset > $window} {
                set position [replacement $order $pins $means 1]
                if {$position < 0} {
                    utl::warn FLW 956 [format "scan_ends: chain %d head %s is %.1f ps off the mean, and no replacement lies within the window" \
                                          $index [$head getName] [expr {$head_offset * 1e12}]]
                } else {
                    set inst [lindex $order $position]
                    set order [take_out $order $position]
                    set head_net [[$head findITerm SI] getNet]
                    reconnect [$inst findITerm SI] $head_net
                    reconnect [$head findITerm SI] [qn_net $inst]
                    set order [linsert $order 0 $inst]
                    utl::info FLW 957 [format "scan_ends: chain %d head %s (%.1f ps off) replaced by %s (%.1f ps off)" \
                                          $index [$head getName] [expr {$head_offset * 1e12}] [$inst getName] \
                                          [expr {[offset $pins $means $inst] * 1e12}]]
                    incr moved
                }
            }

            # Tail
            set tail [lindex $order end]
            set tail_offset [offset $pins $means $tail]
            if {$tail_offset > $window} {
                set position [replacement $order $pins $means 0]
                if {$position < 0} {
                    utl::warn FLW 958 [format "scan_ends: chain %d tail %s is %.1f ps off the mean, and no replacement lies within the window" \
                                          $index [$tail getName] [expr {$tail_offset * 1e12}]]
                } else {
                    set inst [lindex $order $position]
                    set order [take_out $order $position]
                    set out [$block findBTerm "scan_out\[$index\]"]
                    set port_net_name [[$out getNet] getName]
                    set port_net [$out getNet]
                    $out disconnect
                    reconnect [$inst findITerm SI] [qn_net $tail]
                    $out connect [qn_net $inst]
                    remove_dead $port_net
                    set left [$block findNet $port_net_name]
                    if {$left ne "NULL" && [llength [$left getBTerms]] == 0} {
                        release_port_name $left $out
                    }
                    lappend order $inst
                    utl::info FLW 959 [format "scan_ends: chain %d tail %s (%.1f ps off) replaced by %s (%.1f ps off)" \
                                          $index [$tail getName] [expr {$tail_offset * 1e12}] [$inst getName] \
                                          [expr {[offset $pins $means $inst] * 1e12}]]
                    incr moved
                }
            }

            # The chain must still be whole and as long as before
            if {[llength [chain $index]] != [llength $order]} {
                utl::error FLW 960 "scan_ends: chain $index lost flops while its ends were moved"
            }
        }
    }
    utl::info FLW 961 "scan_ends: $moved chain ends moved"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

proc scan_ends::buffer_ports {} {
    variable port_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $port_buffer]
    set added 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 962 "scan_ends: $name has no net"
        }
        if {$direction eq "in"} {
            # Already buffered when the port's only load is a buffer
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                continue
            }
            set buffer [odb::dbInst_create $block $master "scan_in_buffer_$index"]
            set inner [odb::dbNet_create $block "scan_in_buffered_$index"]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
            place_beside $buffer [[lindex $loads 0] getInst]
        } else {
            # Already buffered when the net holds only a buffer's output
            set iterms [$net getITerms]
            if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
                continue
            }
            set driver ""
            foreach iterm $iterms {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                utl::error FLW 963 "scan_ends: $name has no driver"
            }
            set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
            set outer [odb::dbNet_create $block "scan_out_buffered_$index"]
            $bterm disconnect
            $bterm connect $outer
            release_port_name $net $bterm
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $outer
            place_beside $buffer $driver
        }
        incr added
    }
    utl::info FLW 964 "scan_ends: $added scan port buffers added"
}

# No inner net may carry a scan port's name
proc scan_ends::check_port_names {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match scan_* $name]} {
            continue
        }
        set named [$block findNet $name]
        if {$named ne "NULL" && [$bterm getNet] ne "NULL" && [$named getName] ne [[$bterm getNet] getName]} {
            utl::error FLW 965 "scan_ends: net $name is not the net of port $name"
        }
    }
}

scan_ends::move_ends
scan_ends::buffer_ports
scan_ends::check_port_names

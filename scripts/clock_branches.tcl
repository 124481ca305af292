# ==============================================================================
# clock_branches.tcl
# Clock arrival of every clock sink, by branch
# ==============================================================================

set corner  $::env(BRANCH_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavor {L R SL} {
    foreach {family version suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$version$suffix
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(BRANCH_ODB)

# The SPEF's divider differs from the session's
set spef $::env(BRANCH_SPEF_DIR)/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source sdc/scamander_func.sdc

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Port, gates and delay buffers between a clock pin and its port
proc trace {iterm} {
    set gates 0
    set delays 0
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gates $delays]
            }
        }
        set drive [driver $net]
        if {$drive eq "NULL"} {
            break
        }
        set inst [$drive getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr gates
        } elseif {[string match delaybuf_* [$inst getName]]} {
            incr delays
        }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [list "" $gates $delays]
}

set out [open $::env(BRANCH_OUT) w]
puts $out "sink\tbranch\tport\tgates\tdelay_buffers\tx_um\ty_um\tlate_ps\tearly_ps"
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        set pin_name clk
    } elseif {[[$inst getMaster] isSequential]} {
        set pin_name CLK
    } else {
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lassign [trace $iterm] port gates delays
    if {$master eq "fakeram_256x64"} {
        set branch sram
    } elseif {[string match ICG* $master]} {
        set branch [expr {[string match *u_macro_gate* [$inst getName]] ? "sram_gate" : "gate"}]
    } elseif {$port eq "ring_clk"} {
        set branch ring
    } elseif {$gates > 0} {
        set branch gated
    } else {
        set branch ungated
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
    lassign [$inst getLocation] x y
    puts $out [join [list [$inst getName] $branch $port $gates $delays \
                         [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] \
                         [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $out

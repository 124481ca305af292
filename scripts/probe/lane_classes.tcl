# ==============================================================================
# lane_classes.tcl
# Unit classes of registers and the logic between them
# ==============================================================================

namespace eval lanes {

    # --------------------------------------------------------------------------
    # Classes of registers, macros and ports
    # --------------------------------------------------------------------------

    # The first pattern that matches names the class
    variable patterns {
        {u_lane\[(\d+)\]\.}                                         lane
        {u_wbank\.g_layer\[(\d+)\]\.}                               bank
        {u_wstore\.g_sram\[(\d+)\]\.u_sram\.u_macro$}               sram
        {u_wstore\.g_sram\[(\d+)\]\.u_sram\.(macro_data|u_ecc_dec)} sram_out
        {u_wstore\.g_sram\[(\d+)\]\.}                               sram_in
        {u_wstore\.}                                                wstore
        {u_seq_ctrl\.sample_data\[}                                 sample
        {u_seq_ctrl\.(g_advance|local_advance)}                     advance
        {u_seq_ctrl\.}                                              sequencer
        {u_wprep\.}                                                 wprep
        {u_cascade\.}                                               cascade
        {u_epoch_ctrl\.}                                            epoch
        {u_wload\.}                                                 wload
        {u_(ring_node|cdc_handshake|csr)\.}                         ring
    }

    variable names {}
    variable inst_class [dict create]
    variable inst_bit [dict create]
    variable source_mask [dict create]
    variable sink_mask [dict create]
    variable sequential {}
    variable combinational {}
    variable order {}

    proc plain {name} {
        return [string map {\\ {}} $name]
    }

    proc bit {name} {
        variable names
        set index [lsearch -exact $names $name]
        if {$index < 0} {
            lappend names $name
            set index [expr {[llength $names] - 1}]
        }
        return [expr {1 << $index}]
    }

    proc class_of {inst_name} {
        variable patterns
        set name [plain $inst_name]
        foreach {pattern class} $patterns {
            if {[regexp $pattern $name -> index]} {
                if {[string is digit -strict $index]} {
                    return $class$index
                }
                return $class
            }
        }
        return other
    }

    # Clock, scan and test pins carry no data between the units
    proc data_pin {iterm} {
        if {![$iterm isInputSignal]} {
            return 0
        }
        return [expr {[lsearch -exact {CLK clk SE SI} [[$iterm getMTerm] getName]] < 0}]
    }

    proc usable {net} {
        return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
    }

    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return "NULL"
    }

    # --------------------------------------------------------------------------
    # Source and sink classes through the logic
    # --------------------------------------------------------------------------

    proc net_source {net} {
        variable inst_bit
        variable source_mask
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[dict exists $inst_bit $inst]} {
                return [dict get $inst_bit $inst]
            }
            return [dict get $source_mask $inst]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [bit port]
            }
        }
        return 0
    }

    proc net_sink {net} {
        variable inst_bit
        variable sink_mask
        set mask 0
        foreach iterm [$net getITerms] {
            if {![data_pin $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $inst_bit $inst]} {
                set mask [expr {$mask | [dict get $inst_bit $inst]}]
            } elseif {[dict exists $sink_mask $inst]} {
                set mask [expr {$mask | [dict get $sink_mask $inst]}]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set mask [expr {$mask | [bit port]}]
            }
        }
        return $mask
    }

    proc analyse {block} {
        variable inst_class
        variable inst_bit
        variable source_mask
        variable sink_mask
        variable sequential
        variable combinational
        variable order

        bit port
        foreach inst [$block getInsts] {
            set signal 0
            foreach iterm [$inst getITerms] {
                if {[usable [$iterm getNet]]} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                set class [class_of [$inst getName]]
                dict set inst_class $inst $class
                dict set inst_bit $inst [bit $class]
                lappend sequential $inst
            } else {
                lappend combinational $inst
            }
        }

        # Levelize the logic from its sources
        set fanin_count [dict create]
        set fanout_cells [dict create]
        foreach inst $combinational {
            dict set fanin_count $inst 0
            dict set fanout_cells $inst {}
        }
        foreach inst $combinational {
            foreach iterm [$inst getITerms] {
                if {![data_pin $iterm] || ![usable [$iterm getNet]]} {
                    continue
                }
                set driver [driver_of [$iterm getNet]]
                if {$driver ne "NULL" && [dict exists $fanin_count [$driver getInst]]} {
                    dict incr fanin_count $inst
                    dict lappend fanout_cells [$driver getInst] $inst
                }
            }
        }
        set ready {}
        dict for {inst count} $fanin_count {
            if {$count == 0} {
                lappend ready $inst
            }
        }
        while {[llength $ready] > 0} {
            set inst [lindex $ready end]
            set ready [lreplace $ready end end]
            lappend order $inst
            foreach next [dict get $fanout_cells $inst] {
                dict incr fanin_count $next -1
                if {[dict get $fanin_count $next] == 0} {
                    lappend ready $next
                }
            }
        }
        if {[llength $order] != [llength $combinational]} {
            utl::error FLW 966 "lanes: [expr {[llength $combinational] - [llength $order]}] cells lie on combinational loops"
        }

        foreach inst $order {
            set mask 0
            foreach iterm [$inst getITerms] {
                if {[data_pin $iterm] && [usable [$iterm getNet]]} {
                    set mask [expr {$mask | [net_source [$iterm getNet]]}]
                }
            }
            dict set source_mask $inst $mask
        }
        foreach inst [lreverse $order] {
            set mask 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [usable [$iterm getNet]]} {
                    set mask [expr {$mask | [net_sink [$iterm getNet]]}]
                }
            }
            dict set sink_mask $inst $mask
        }
    }

    # --------------------------------------------------------------------------
    # Unit members
    # --------------------------------------------------------------------------

    proc registers {classes} {
        variable sequential
        variable inst_class
        set cells {}
        foreach inst $sequential {
            if {[dict get $inst_class $inst] in $classes} {
                lappend cells $inst
            }
        }
        return $cells
    }

    # A unit's cells are its registers and the logic whose data sinks all lie
    # in it, so buffers of a broadcast that serve one lane count to that lane.
    proc cells {classes} {
        variable combinational
        variable sink_mask
        set allowed 0
        foreach class $classes {
            set allowed [expr {$allowed | [bit $class]}]
        }
        set cells [registers $classes]
        foreach inst $combinational {
            set mask [dict get $sink_mask $inst]
            if {$mask != 0 && ($mask & ~$allowed) == 0} {
                lappend cells $inst
            }
        }
        return $cells
    }

    proc has_class {name} {
        variable names
        return [expr {[lsearch -exact $names $name] >= 0}]
    }
}

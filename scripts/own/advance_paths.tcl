# =============================================================================
# advance_paths.tcl
# Advance enable paths and clock gate fan-out at one corner
# =============================================================================

set odb_file    $::env(OWN_ODB)
set corner      $::env(OWN_CORNER)
set sdc_file    $::env(OWN_SDC)
set spef_file   $::env(OWN_SPEF)
set config_file $::env(OWN_CONFIG)
set output_file $::env(OWN_OUTPUT)

proc stop {message} {
    puts "advance_paths: $message"
    exit 1
}

foreach file [list $odb_file $sdc_file $config_file] {
    if {![file exists $file]} {
        stop "no file $file"
    }
}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

# Setup is judged at SS and hold at FF, one corner per session
set corners {slow {SS max} fast {FF min}}
if {![dict exists $corners $corner]} {
    stop "corner '$corner' is neither slow nor fast"
}
lassign [dict get $corners $corner] process path_delay

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach {family version suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_$version$suffix
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $odb_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$spef_file ne ""} {
    set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    sta::set_path_divider $divider
    read_spef $spef_file
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
        stop "cannot read the parasitic annotation report"
    }

    # A driver left without parasitics is harmless only when its net has no
    # load, so those with a load are counted, and the report fails on any. A
    # name that cannot be found in the database counts as loaded.
    set loaded 0
    set section ""
    foreach line [split $listing \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
            continue
        }
        if {$section ne "" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
            continue
        }
        set slash [string last / $name]
        set pin NULL
        if {$slash < 0} {
            set pin [$block findBTerm $name]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
                set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            }
        }
        if {$pin eq "NULL"} {
            incr loaded
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        foreach load_port [$net getBTerms] {
            incr loads [expr {[$load_port getIoType] eq "OUTPUT"}]
        }
        incr loaded [expr {$loads > 0}]
    }
    set parasitics "extracted [file normalize $spef_file]"
    set annotation "$unannotated drivers unannotated, $loaded of them with a load, $partial partially annotated"
} else {
    # Make reads the configuration, which for the derivative includes the block's
    set rule {layers: ; @echo $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)}
    if {[catch {exec env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -s --no-print-directory -f $config_file --eval $rule layers} layers]
        || [llength $layers] != 2} {
        stop "cannot read the routing layers of $config_file ($layers)"
    }
    lassign $layers bottom top
    set_routing_layers -signal $bottom-$top -clock $bottom-$top
    set_global_routing_layer_adjustment $bottom-$top 0.25
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
    set annotation "-"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Functional mode as sign-off reads it, with scan_en held low. Clocks are
# propagated once the database holds a tree (stage 4 onwards).
set ::env(SIGNOFF_MODE) func
set stage [lindex [split [file tail $odb_file] _] 0]
set ::clock_tree_built [expr {[string is integer -strict $stage] && $stage >= 4}]
source $sdc_file

# ------------------------------------------------------------------------------
# Registers of seq_adv_en and what they reach
# ------------------------------------------------------------------------------

proc is_gate {master} {
    return [string match ICG* [$master getName]]
}

# Data pins of registers, clock gates and SRAMs that a net reaches through
# logic. The scan input of a flop belongs to the shift path and is left out.
proc fanout_ends {net} {
    set seen {}
    set ends {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isSequential] || [$master isBlock] || [is_gate $master]} {
                if {$pin ni {SI SE CLK clk}} {
                    lappend ends $iterm
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $ends
}

proc end_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return sram
    }
    if {[is_gate $master]} {
        return gate
    }
    return register
}

set port [$block findBTerm seq_adv_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no seq_adv_en port"
}

set registers {}
foreach iterm [fanout_ends [$port getNet]] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        lappend registers [[$iterm getInst] getName]
    }
}
set registers [lsort -dictionary -unique $registers]
if {[llength $registers] == 0} {
    stop "seq_adv_en reaches no register"
}

# ------------------------------------------------------------------------------
# Input paths from the port
# ------------------------------------------------------------------------------

# The SDC gives the input delay from a reference register's clock pin, which
# no path property holds, so the budget is read from the path report.
proc input_path {register path_delay} {
    sta::redirect_string_begin
    report_checks -from [get_ports seq_adv_en] -to [get_pins $register/D] -path_delay $path_delay \
        -format full_clock_expanded -digits 2
    set text [sta::redirect_string_end]
    if {[string match "*No paths found*" $text]} {
        return [list none - - - - -]
    }
    set previous ""
    set delay ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+input external delay} $line -> delay at]} {
            break
        }
        set previous $line
    }
    if {$delay eq ""
        || ![regexp {(-?[\d.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?[\d.]+)\s+data required time} $text -> required]
        || ![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        stop "cannot read the path report from seq_adv_en to $register/D"
    }
    if {![regexp {\s(\S+/CLK)\s} $previous -> reference]} {
        set reference -
    }
    return [list $slack $delay $reference [format %.2f [expr {$at - $delay}]] $arrival $required]
}

# ------------------------------------------------------------------------------
# Clock sources
# ------------------------------------------------------------------------------

# Clock pins are traced back through buffers and inverters to a clock gate
# or a port. Anything else is written as it is found, for the report to flag.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports] > 0} {
                return "port:[[lindex $ports 0] getName]"
            }
            return "other:undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_gate $master]} {
            return "gate:[$inst getName]"
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        if {[$master isSequential] || [llength $inputs] != 1} {
            return "other:[$inst getName] ([$master getName])"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "other:unconnected"
}

# Enables are traced back the same way to the register or port that drives
# them, counting inverters, so that a gate's enable can be compared with an
# SRAM's chip enable. Logic on the way ends the trace.
proc enable_source {iterm} {
    if {$iterm eq "NULL"} {
        return "other:no pin"
    }
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set sense [expr {$inversions % 2 ? " inverted" : ""}]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports] > 0} {
                return "port:[[lindex $ports 0] getName]$sense"
            }
            return "other:undriven net [$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [is_gate $master]} {
            return "register:[$inst getName]$sense"
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                lappend inputs $candidate
            }
        }
        set cell [$master getName]
        if {[llength $inputs] != 1 || ![regexp {^(BUF|HB|INV|CKINV)} $cell -> family]} {
            return "logic:[$inst getName] ($cell)"
        }
        if {$family in {INV CKINV}} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "other:unconnected"
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            return $iterm
        }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set output [open $output_file w]
puts $output "# corner $corner, [expr {$path_delay eq "max" ? "setup" : "hold"}], parasitics $parasitics, [file normalize $odb_file]"
puts $output "period\t[get_property [get_clocks clk] period]"
puts $output "annotation\t$annotation"

puts $output "\[input\]"
foreach name $registers {
    puts $output [join [concat [list $name] [input_path $name $path_delay]] \t]
}

puts $output "\[endpoint\]"
foreach name $registers {
    set flop [$block findInst $name]
    set clock [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    set output_net [[$flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        puts $output "$name\t-\t-\tnone"
        continue
    }
    foreach iterm [fanout_ends $output_net] {
        set end_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set paths [find_timing_paths -from $clock -to [get_pins $end_name] -path_delay $path_delay]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $output "$name\t$end_name\t[end_kind $iterm]\t$slack"
    }
}

# Every clock gate, flop and SRAM, with the gate or port that clocks it
set counts {gate 0 flop 0 sram 0}
puts $output "\[gate\]"
foreach inst [$block getInsts] {
    if {[is_gate [$inst getMaster]]} {
        set enable [enable_source [$inst findITerm ENA]]
        puts $output "[$inst getName]\t[clock_source [clock_pin $inst]]\t$enable"
        dict incr counts gate
    }
}
puts $output "\[register\]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_gate $master] || !([$master isSequential] || [$master isBlock])} {
        continue
    }
    set kind [expr {[$master isBlock] ? "sram" : "flop"}]
    set pin [clock_pin $inst]
    set source [expr {$pin eq "NULL" ? "other:no clock pin" : [clock_source $pin]}]
    set asynchronous [expr {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"}]
    puts $output "[$inst getName]\t$kind\t$source\t$asynchronous"
    dict incr counts $kind
}

# Chip enable of every SRAM
puts $output "\[sram\]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $output "[$inst getName]\t[enable_source [$inst findITerm ce_in]]"
    }
}

puts $output "\[total\]"
dict for {kind count} $counts {
    puts $output "$kind\t$count"
}
puts $output "timed_registers\t[llength [all_registers]]"
puts $output "\[end\]"
close $output
puts "advance_paths: [llength $registers] registers at $corner, parasitics $parasitics ($annotation), written to $output_file"

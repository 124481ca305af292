# =============================================================================
# advance_paths.tcl
# Slack of every advance enable endpoint at one corner
# =============================================================================

set odb_file    $::env(OWN_ODB)
set corner      $::env(OWN_CORNER)
set sdc_file    $::env(OWN_SDC)
set spef_file   $::env(OWN_SPEF)
set config_file $::env(OWN_CONFIG)
set output_file $::env(OWN_OUTPUT)

foreach file [list $odb_file $sdc_file $config_file] {
    if {![file exists $file]} {
        puts "advance_paths: no file $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

# Setup is judged at SS and hold at FF, one corner per session
set corners {slow {SS max} fast {FF min}}
if {![dict exists $corners $corner]} {
    puts "advance_paths: corner '$corner' is neither slow nor fast"
    exit 1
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
    set parasitics "extracted ([file tail $spef_file])"
} else {
    set channel [open $config_file]
    set settings [read $channel]
    close $channel
    regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> bottom
    regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top
    set_routing_layers -signal $bottom-$top -clock $bottom-$top
    set_global_routing_layer_adjustment $bottom-$top 0.25
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
}
report_parasitic_annotation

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
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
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
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    return register
}

set port [$block findBTerm seq_adv_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "advance_paths: no seq_adv_en port"
    exit 1
}

set registers {}
foreach iterm [fanout_ends [$port getNet]] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        lappend registers [[$iterm getInst] getName]
    }
}
set registers [lsort -dictionary -unique $registers]
if {[llength $registers] == 0} {
    puts "advance_paths: seq_adv_en reaches no register"
    exit 1
}

# ------------------------------------------------------------------------------
# Slack of each endpoint
# ------------------------------------------------------------------------------

set output [open $output_file w]
puts $output "# corner $corner, [expr {$path_delay eq "max" ? "setup" : "hold"}], parasitics $parasitics, [file tail $odb_file]"
foreach name $registers {
    set flop [$block findInst $name]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    set output_net [[$flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        puts $output "$name\t-\t-\tnone"
        continue
    }
    foreach iterm [fanout_ends $output_net] {
        set end_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set paths [find_timing_paths -from $clock_pin -to [get_pins $end_name] -path_delay $path_delay]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $output "$name\t$end_name\t[end_kind $iterm]\t$slack"
    }
}
close $output
puts "advance_paths: [llength $registers] registers at $corner, parasitics $parasitics, written to $output_file"

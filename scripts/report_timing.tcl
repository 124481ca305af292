# ==============================================================================
# report_timing.tcl
# Slack and advance enable paths of a placed stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAMANDER_STAGE).odb $::env(SCAMANDER_STAGE).sdc

# Functional mode as sign-off reads it, with scan_en held low
set ::env(SIGNOFF_MODE) func
source $::env(SCAMANDER_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# A path list lives only until the next search, so each slack is read at once.
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach scene {slow fast} {
    puts [format "slack %-4s  setup %8s ps  hold %8s ps" $scene \
        [worst_slack -scenes $scene -path_delay max] [worst_slack -scenes $scene -path_delay min]]
}
report_tns -max
report_tns -min

report_checks -scenes slow -path_delay max -group_path_count 10 -format end
report_checks -scenes slow -path_delay max -path_group clk -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 10 -format end

# ------------------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------------------

set vt_count {L 0 R 0 SL 0}
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_count $vt
        incr cell_count
    }
}
dict for {vt count} $vt_count {
    puts [format "vt %-2s %6d cells  %5.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
}

# ------------------------------------------------------------------------------
# Advance enable
# ------------------------------------------------------------------------------

# Register, clock gate and SRAM pins that a net reaches through logic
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
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
                lappend ends $iterm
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

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

# Registers of seq_adv_en: the flops whose D input the port reaches through
# its buffer and the reset gating
set block [ord::get_db_block]
set advance {}
foreach iterm [fanout_ends [[$block findBTerm seq_adv_en] getNet]] {
    if {[pin_name $iterm] eq "D"} {
        lappend advance [$iterm getInst]
    }
}
set advance [lsort -unique $advance]
set advance [lmap entry [lsort -dictionary -index 0 [lmap flop $advance {list [$flop getName] $flop}]] {lindex $entry 1}]

puts "advance: [llength $advance] registers of seq_adv_en"
puts [format "%-60s %6s %6s %10s %10s" register ends gates "setup SS" "hold FF"]

set clock_pins {}
foreach flop $advance {
    set ends [fanout_ends [[$flop findITerm QN] getNet]]
    set gates [llength [lmap iterm $ends {expr {[pin_name $iterm] eq "ENA" ? 1 : [continue]}}]]
    set clock_pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name == CLK"]
    lappend clock_pins $clock_pin
    set setup_slack [worst_slack -from $clock_pin -path_delay max -scenes slow]
    set hold_slack  [worst_slack -from $clock_pin -path_delay min -scenes fast]
    puts [format "%-60s %6d %6d %10s %10s" [$flop getName] [llength $ends] $gates $setup_slack $hold_slack]
}

# Worst advance paths at the slow corner
report_checks -from $clock_pins -scenes slow -path_delay max -fields {fanout cap slew} -digits 1
report_checks -from $clock_pins -scenes fast -path_delay min -digits 1

# ==============================================================================
# sram_slack.tcl
# Worst slacks into and out of the SRAMs
# ==============================================================================

set corner  $::env(SRAM_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavor {L R SL} {
    foreach {family version suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$version$suffix
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(SRAM_ODB)

# The SPEF's divider differs from the session's
set spef $::env(SRAM_SPEF_DIR)/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source sdc/scamander_func.sdc

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------

set inputs {}
set outputs {}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    foreach pin [get_pins -of_objects $inst] {
        set name [get_full_name $pin]
        if {[regexp {/(addr_in|wd_in|we_in|ce_in)} $name]} {
            lappend inputs $pin
        } elseif {[regexp {/rd_out} $name]} {
            lappend outputs $pin
        }
    }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    puts "FAIL no SRAM pins found"
    exit 1
}
puts "SRAM pins: [llength $inputs] inputs, [llength $outputs] outputs"

proc worst {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL no path for $args"
        exit 1
    }
    set path [lindex $paths 0]
    return [format "%.1f ps, %s to %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "$corner hold into the SRAM inputs:   [worst -to $inputs -path_delay min]"
puts "$corner setup into the SRAM inputs:  [worst -to $inputs -path_delay max]"
puts "$corner setup from the SRAM outputs: [worst -through $outputs -path_delay max]"
puts "$corner hold from the SRAM outputs:  [worst -through $outputs -path_delay min]"
report_clock_skew -setup

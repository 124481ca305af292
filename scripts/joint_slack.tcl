# ==============================================================================
# joint_slack.tcl
# Worst slacks of the cascade and ring joint ports
# ==============================================================================

set corner  $::env(JOINT_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavor {L R SL} {
    foreach {family version suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                     SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$version$suffix
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(JOINT_ODB)

# The SPEF's divider differs from the session's
set spef $::env(JOINT_SPEF_DIR)/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source sdc/scamander_func.sdc

foreach group {csc_in ring_in} {
    foreach delay {max min} {
        puts "== $corner $delay from $group"
        report_checks -from [get_ports "${group}_*"] -path_delay $delay -format end -group_path_count 3
    }
}
foreach group {csc_out ring_out} {
    foreach delay {max min} {
        puts "== $corner $delay to $group"
        report_checks -to [get_ports "${group}_*"] -path_delay $delay -format end -group_path_count 3
    }
}

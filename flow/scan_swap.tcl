# ==============================================================================
# scan_swap.tcl
# Swap DFFHQN flops for SDFH scan flops
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    utl::error FLW 921 "scan_swap: the scan_en port has no net"
}
set scan_enable [$scan_enable getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# SDFH has the pins of DFFHQN (CLK, D, QN) and adds SE and SI, so odb will
# not swap the master in place. Each flop is made again under its own name,
# with SE on scan_en and SI left to stitching after placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 922 "scan_swap: no scan twin for $name"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Scan is full: only the flops of the two reset synchronizers stay off the
# chains, because they keep the asynchronous set that no scan flop has. Any
# other register left unscanned stops the flow.
set synchronizer_pattern {^u_(core|ring)_reset\.}
set unscanned {}
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]} {
        lappend unscanned "[$inst getName] ([$master getName])"
        if {![regexp $synchronizer_pattern [$inst getName]]} {
            lappend stray "[$inst getName] ([$master getName])"
        }
    }
}

utl::info FLW 923 "scan_swap: $swapped flops swapped to SDFH, [llength $unscanned] left unscanned"
foreach entry $unscanned {
    puts "  unscanned $entry"
}
if {[llength $stray] > 0} {
    utl::error FLW 924 "scan_swap: [llength $stray] registers outside the reset synchronizers are not scan flops: [join $stray {, }]"
}

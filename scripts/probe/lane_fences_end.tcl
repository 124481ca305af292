# ==============================================================================
# lane_fences_end.tcl
# Lane fences checked and removed after global placement
# ==============================================================================

set block [ord::get_db_block]
set domains [$block getPowerDomains]
if {[llength $domains] == 0} {
    utl::error FLW 983 "lane_fences_end: no lane fence found"
}

# The fences only guide global placement, so their groups and regions go
# here and later stages may put the resizer's new cells anywhere. This
# OpenROAD can neither destroy a power domain nor clear its group (a null
# group crashes it), so the domains stay, each pointing at one empty group
# without a region, which the placers skip.
set spent [odb::dbGroup_create $block lane_fences_spent]
foreach domain $domains {
    set group [$domain getGroup]
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    set inside 0
    set insts [$group getInsts]
    foreach inst $insts {
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            incr inside
        }
        $group removeInst $inst
    }
    utl::info FLW 984 "lane_fences_end: [$domain getName], $inside of [llength $insts] cells inside"
    if {$inside < 0.99 * [llength $insts]} {
        utl::error FLW 985 "lane_fences_end: global placement did not keep [$domain getName]"
    }
    $domain setGroup $spent
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
if {[llength [$block getGroups]] != 1 || [llength [$block getRegions]] > 0} {
    utl::error FLW 986 "lane_fences_end: groups or regions are left"
}

if {[info exists ::env(LANE_FENCE_NEXT_TCL)] && $::env(LANE_FENCE_NEXT_TCL) ne ""} {
    source $::env(LANE_FENCE_NEXT_TCL)
}

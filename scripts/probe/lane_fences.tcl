# ==============================================================================
# lane_fences.tcl
# Lane fences along the south edge for global placement
# ==============================================================================

# This OpenROAD's global placer places a region of its own only for a group
# that belongs to a power domain, and ignores plain dbRegion fences. Each lane
# and its weight bank therefore get a power domain whose group holds their
# cells, and lane_fences_end.tcl removes all of it after global placement.

source [file join [file dirname [info script]] lane_classes.tcl]

set block [ord::get_db_block]
lanes::analyse $block

set lanes 0
while {[lanes::has_class lane$lanes]} {
    incr lanes
}
if {$lanes == 0} {
    utl::error FLW 980 "lane_fences: no lane registers found"
}
if {[llength [$block getPowerDomains]] > 0 || [llength [$block getGroups]] > 0} {
    utl::error FLW 981 "lane_fences: the block already has power domains or groups"
}

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

set density [expr {[info exists ::env(LANE_FENCE_DENSITY)] ? $::env(LANE_FENCE_DENSITY) : 0.50}]
set channel [expr {[info exists ::env(LANE_FENCE_CHANNEL)] ? $::env(LANE_FENCE_CHANNEL) : 12.0}]
set site_width 0.054
set row_height 0.27

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

proc snap {value step origin} {
    return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# The sample, clock and scan pins sit at the south centre, so the fences
# leave a channel there for their registers and buffers.
set west_lanes [expr {$lanes / 2}]
set width [expr {($core_x1 - $core_x0 - $channel) / $lanes}]
set members {}
set height 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set insts [lanes::cells [list lane$lane bank$lane]]
    lappend members $insts
    set height [expr {max($height, [cell_area $insts] / $density / $width)}]
}
set height [expr {$row_height * ceil($height / $row_height)}]

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

for {set lane 0} {$lane < $lanes} {incr lane} {
    set offset [expr {$lane >= $west_lanes ? $channel : 0.0}]
    set x0 [snap [expr {$core_x0 + $lane * $width + $offset}] $site_width $core_x0]
    set x1 [snap [expr {$core_x0 + ($lane + 1) * $width + $offset}] $site_width $core_x0]
    set x1 [expr {min($x1, $core_x1)}]
    set y0 $core_y0
    set y1 [expr {$core_y0 + $height}]

    set name lane_fence_$lane
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    create_power_domain $name
    [$block findPowerDomain $name] setGroup $group

    set insts [lindex $members $lane]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 982 [format "lane_fences: lane %d, %d cells of %.1f um2 in %.2f-%.2f x %.2f-%.2f um (%.0f%%)" \
        $lane [llength $insts] [cell_area $insts] $x0 $x1 $y0 $y1 \
        [expr {100.0 * [cell_area $insts] / (($x1 - $x0) * ($y1 - $y0))}]]
}

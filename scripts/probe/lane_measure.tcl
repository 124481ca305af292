# ==============================================================================
# lane_measure.tcl
# Lane placement, weight and sample wires, lane slacks
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {LANES_ODB LANES_SDC LANES_COUNT LANES_PARASITICS LANES_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 960 "lanes: $name is not set"
    }
}
foreach name {LANES_ODB LANES_SDC SCAMANDER_SDC} {
    if {![file readable $::env($name)]} {
        utl::error FLW 961 "lanes: $name $::env($name) cannot be read"
    }
}

read_db $::env(LANES_ODB)
read_sdc $::env(LANES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set lanes $::env(LANES_COUNT)
set report [open $::env(LANES_REPORT) w]

proc say {line} {
    puts $line
    puts $::report $line
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Timing setup
# ------------------------------------------------------------------------------

# Functional mode as sign-off reads it. A global-route database is timed with
# its built tree, a placed one with ideal clocks, as the flow's stages are.
set ::env(SIGNOFF_MODE) func
switch $::env(LANES_PARASITICS) {
    global_route {
        set ::clock_tree_built 1
        source $::env(SCAMANDER_SDC)
        if {[catch {estimate_parasitics -global_routing} error]} {
            utl::error FLW 962 "lanes: no global route in $::env(LANES_ODB): $error"
        }
    }
    placement {
        set ::clock_tree_built 0
        source $::env(SCAMANDER_SDC)
        estimate_parasitics -placement
    }
    default {
        utl::error FLW 963 "lanes: LANES_PARASITICS must be global_route or placement"
    }
}

# ------------------------------------------------------------------------------
# Unit classes
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] lane_classes.tcl]
lanes::analyse $block

for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[llength [lanes::registers lane$lane]] == 0} {
        utl::error FLW 964 "lanes: no register of lane $lane in $::env(LANES_ODB)"
    }
}
if {[lanes::has_class lane$lanes]} {
    utl::error FLW 965 "lanes: $::env(LANES_ODB) has more than $lanes lanes"
}

# ------------------------------------------------------------------------------
# Unit positions
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1) + 0.5)}]]
}

# Centroid, standard deviation and the span of the middle 80% of the cells
proc spread {insts} {
    set xs {}
    set ys {}
    set area 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set count [llength $xs]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    set sum_x 0.0
    set sum_y 0.0
    foreach x $xs y $ys {
        set sum_x [expr {$sum_x + ($x - $mean_x) ** 2}]
        set sum_y [expr {$sum_y + ($y - $mean_y) ** 2}]
    }
    return [list $count $area $mean_x $mean_y [expr {sqrt($sum_x / $count)}] [expr {sqrt($sum_y / $count)}] \
        [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]
}

say "lanes: $::env(LANES_ODB) ($::env(LANES_PARASITICS) parasitics), $lanes lanes"
say ""
say "== Units (um): cells with their exclusive logic, registers alone"
say [format "%-10s %6s %8s %7s %7s %6s %6s %15s %15s %7s %7s" unit cells area x y sx sy "x 10-90%" "y 10-90%" "reg x" "reg y"]
set units {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend units lane$lane
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend units bank$lane
}
lappend units sample sequencer wprep cascade
set unit_centre [dict create]
foreach unit $units {
    lassign [spread [lanes::cells $unit]] count area x y sx sy x10 x90 y10 y90
    lassign [spread [lanes::registers $unit]] - - rx ry
    dict set unit_centre $unit [list $x $y]
    say [format "%-10s %6d %8.1f %7.1f %7.1f %6.1f %6.1f %7.1f-%-7.1f %7.1f-%-7.1f %7.1f %7.1f" \
        $unit $count $area $x $y $sx $sy $x10 $x90 $y10 $y90 $rx $ry]
    say "figure unit $unit cells $count area [format %.1f $area] x [format %.2f $x] y [format %.2f $y] sx [format %.2f $sx] sy [format %.2f $sy]"
}

# Every lane's weights come from all eight SRAMs through the preparation unit,
# so the SRAM distance is given to the nearest macro.
set macros {}
foreach inst $lanes::sequential {
    if {[string match sram? [dict get $lanes::inst_class $inst]]} {
        lappend macros $inst
    }
}
say ""
say "== Lanes against their banks and the SRAM row (um, Manhattan between centroids)"
say [format "%-6s %10s %10s %14s %12s" lane "to bank" "bank dx" "nearest SRAM" "to wprep"]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [dict get $unit_centre lane$lane] x y
    lassign [dict get $unit_centre bank$lane] bank_x bank_y
    lassign [dict get $unit_centre wprep] wprep_x wprep_y
    set nearest 1e9
    set nearest_name ""
    foreach macro $macros {
        set box [$macro getBBox]
        set dx [expr {max(0.0, max([microns [$box xMin]] - $x, $x - [microns [$box xMax]]))}]
        set dy [expr {max(0.0, max([microns [$box yMin]] - $y, $y - [microns [$box yMax]]))}]
        if {$dx + $dy < $nearest} {
            set nearest [expr {$dx + $dy}]
            set nearest_name [dict get $lanes::inst_class $macro]
        }
    }
    set to_bank [expr {abs($x - $bank_x) + abs($y - $bank_y)}]
    say [format "%-6s %10.1f %10.1f %8.1f %-5s %12.1f" lane$lane $to_bank [expr {$bank_x - $x}] $nearest $nearest_name \
        [expr {abs($x - $wprep_x) + abs($y - $wprep_y)}]]
    say "figure lane$lane to_bank [format %.2f $to_bank] nearest_sram [format %.2f $nearest]"
}

# ------------------------------------------------------------------------------
# Net groups and their wire length
# ------------------------------------------------------------------------------

proc has {mask name} {
    return [expr {($mask & [lanes::bit $name]) != 0}]
}

proc any_of {mask prefix count} {
    for {set index 0} {$index < $count} {incr index} {
        if {[has $mask $prefix$index]} {
            return 1
        }
    }
    return 0
}

proc only_of {mask prefix count} {
    set allowed 0
    for {set index 0} {$index < $count} {incr index} {
        set allowed [expr {$allowed | [lanes::bit $prefix$index]}]
    }
    return [expr {$mask != 0 && ($mask & ~$allowed) == 0}]
}

proc single {mask prefix count} {
    for {set index 0} {$index < $count} {incr index} {
        if {$mask == [lanes::bit $prefix$index]} {
            return $index
        }
    }
    return shared
}

# Group and share of each signal net: a share is the lane, layer or SRAM
# whose cells are its only sinks (or sources, for the read path), else shared
set group_nets [dict create]
foreach net [$block getNets] {
    if {![lanes::usable $net] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set source [lanes::net_source $net]
    set sink [lanes::net_sink $net]
    if {$source == 0 || $sink == 0} {
        continue
    }
    set entries {}
    if {$source == [lanes::bit sample] && [only_of $sink lane $lanes]} {
        lappend entries sample_broadcast [single $sink lane $lanes]
    }
    if {[has $source sequencer] && ![any_of $source bank $lanes] && [only_of $sink lane $lanes]} {
        lappend entries sample_control [single $sink lane $lanes]
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {[has $source bank$lane] && $sink == [lanes::bit lane$lane]} {
            lappend entries bank_to_lane $lane
        }
    }
    if {[has $source wprep] && [any_of $sink bank $lanes]} {
        lappend entries shadow_write [single $sink bank $lanes]
    }
    if {([any_of $source sram 8] || [any_of $source sram_out 8]) &&
        ([any_of $sink sram_out 8] || [has $sink wstore] || [has $sink wprep])} {
        set share shared
        for {set sram 0} {$sram < 8} {incr sram} {
            if {($source & ~([lanes::bit sram$sram] | [lanes::bit sram_out$sram])) == 0} {
                set share $sram
            }
        }
        lappend entries sram_read $share
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        if {[has $source lane$lane] && [has $sink cascade]} {
            lappend entries lane_to_cascade [expr {$source == [lanes::bit lane$lane] ? $lane : "shared"}]
        }
    }
    foreach {group share} $entries {
        dict lappend group_nets $group [list $net $share]
    }
}

foreach group {sample_broadcast bank_to_lane shadow_write sram_read lane_to_cascade} {
    if {![dict exists $group_nets $group]} {
        utl::error FLW 967 "lanes: no net of the group $group"
    }
}

proc hpwl {net} {
    set box [$net getTermBBox]
    return [microns [expr {[$box dx] + [$box dy]}]]
}

# Global-route length from the router's own report, else the half perimeter
set lengths [dict create]
if {$::env(LANES_PARASITICS) eq "global_route"} {
    set length_file [file rootname $::env(LANES_REPORT)].grt_lengths
    file delete $length_file
    suppress_message GRT 237
    grt::create_wl_report_file $length_file 0
    dict for {group entries} $group_nets {
        foreach entry $entries {
            set net [lindex $entry 0]
            if {![dict exists $lengths [$net getName]]} {
                dict set lengths [$net getName] {}
                grt::report_net_wire_length $net 1 0 0 $length_file
            }
        }
    }
    unsuppress_message GRT 237
    set channel [open $length_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^tool net} $line]} {
            continue
        }
        if {![regexp {^grt: (\S+) ([0-9.eE+-]+) (\d+)} $line -> name length pins]} {
            utl::error FLW 968 "lanes: unparsed line in $length_file: $line"
        }
        dict set lengths $name $length
    }
    close $channel
    dict for {name length} $lengths {
        if {$length eq ""} {
            utl::error FLW 969 "lanes: no global-route length for $name"
        }
    }
    set length_kind "global route"
} else {
    dict for {group entries} $group_nets {
        foreach entry $entries {
            set net [lindex $entry 0]
            dict set lengths [$net getName] [hpwl $net]
        }
    }
    set length_kind "half perimeter"
}

say ""
say "== Wire length by group ($length_kind, um)"
say [format "%-17s %6s %10s %10s %s" group nets total hpwl "by lane, layer or SRAM, then shared"]
foreach group {sample_broadcast sample_control bank_to_lane shadow_write sram_read lane_to_cascade} {
    if {![dict exists $group_nets $group]} {
        continue
    }
    set total 0.0
    set total_hpwl 0.0
    set by_share [dict create shared 0.0]
    foreach entry [dict get $group_nets $group] {
        lassign $entry net share
        set length [dict get $lengths [$net getName]]
        set total [expr {$total + $length}]
        set total_hpwl [expr {$total_hpwl + [hpwl $net]}]
        if {![dict exists $by_share $share]} {
            dict set by_share $share 0.0
        }
        dict set by_share $share [expr {[dict get $by_share $share] + $length}]
    }
    set count [llength [dict get $group_nets $group]]
    set keys [lsort -dictionary [dict keys $by_share]]
    set parts {}
    foreach key $keys {
        lappend parts "$key [format %.1f [dict get $by_share $key]]"
    }
    say [format "%-17s %6d %10.1f %10.1f %s" $group $count $total $total_hpwl [join $parts ", "]]
    say "figure wire $group nets $count total [format %.1f $total] [join $parts { }]"
}

set design_hpwl 0.0
foreach net [$block getNets] {
    if {[lanes::usable $net] && [$net getSigType] ne "CLOCK"} {
        set design_hpwl [expr {$design_hpwl + [hpwl $net]}]
    }
}
say [format "%-17s %6s %10s %10.1f" "all signal nets" "" "" $design_hpwl]
say "figure wire design hpwl [format %.1f $design_hpwl]"

# Per lane, the mean distance from each source register to the lane's copy of
# the bit: sample register to stage1_sample, active weights to stage2_weight
proc bit_index {name} {
    regexp {\[(\d+)\]\$?[^\[]*$} [string map {\\ {}} $name] -> index
    return $index
}

set sample_registers [dict create]
foreach inst $lanes::sequential {
    if {[dict get $lanes::inst_class $inst] eq "sample"} {
        dict set sample_registers [bit_index [$inst getName]] $inst
    }
}
say ""
say "== Mean source-to-register distance per lane (um, Manhattan)"
say [format "%-6s %16s %22s" lane "sample to copy" "active bank to select"]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set sample_sum 0.0
    set sample_count 0
    set weight_sum 0.0
    set weight_count 0
    set weight_registers [dict create]
    foreach inst [lanes::registers bank$lane] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[regexp {g_antenna\[(\d+)\]\.active_weight_q\[(\d+)\]} $plain -> antenna index]} {
            dict lappend weight_registers $index $inst
        }
    }
    foreach inst [lanes::registers lane$lane] {
        set plain [string map {\\ {}} [$inst getName]]
        lassign [centre $inst] x y
        if {[regexp {\.stage1_sample\[(\d+)\]} $plain -> index] && [dict exists $sample_registers $index]} {
            lassign [centre [dict get $sample_registers $index]] source_x source_y
            set sample_sum [expr {$sample_sum + abs($x - $source_x) + abs($y - $source_y)}]
            incr sample_count
        } elseif {[regexp {\.stage2_weight\[(\d+)\]} $plain -> index] && [dict exists $weight_registers $index]} {
            foreach source [dict get $weight_registers $index] {
                lassign [centre $source] source_x source_y
                set weight_sum [expr {$weight_sum + abs($x - $source_x) + abs($y - $source_y)}]
                incr weight_count
            }
        }
    }
    if {$sample_count != 32 || $weight_count != 192} {
        utl::error FLW 970 "lanes: lane $lane has $sample_count sample copies and $weight_count weight pairs, not 32 and 192"
    }
    set sample_mean [expr {$sample_sum / $sample_count}]
    set weight_mean [expr {$weight_sum / $weight_count}]
    say [format "%-6s %16.1f %22.1f" lane$lane $sample_mean $weight_mean]
    say "figure distance lane$lane sample [format %.2f $sample_mean] weight [format %.2f $weight_mean]"
}

# ------------------------------------------------------------------------------
# Lane slacks at the slow corner
# ------------------------------------------------------------------------------

proc sta_cells {insts} {
    return [lmap inst $insts {sta::find_instance [string map {\\ {}} [$inst getName]]}]
}

# A path list lives only until the next search, so each slack is read at once
proc worst {args} {
    set paths [find_timing_paths {*}$args -path_delay max -scenes slow -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc worst_path {args} {
    set paths [find_timing_paths {*}$args -path_delay max -scenes slow -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return "-"
    }
    set path [lindex $paths 0]
    return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

proc failing {args} {
    set paths [find_timing_paths {*}$args -path_delay max -scenes slow -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    return [llength $paths]
}

set sample_cells [sta_cells [lanes::registers sample]]
set cascade_cells [sta_cells [lanes::registers cascade]]
say ""
say "== Setup slack at the slow corner (ps)"
say [format "%-6s %10s %9s %14s %14s %16s" lane "into lane" failing "bank to lane" "sample to lane" "lane to cascade"]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_cells [sta_cells [lanes::registers lane$lane]]
    set bank_cells [sta_cells [lanes::registers bank$lane]]
    set into [worst -to $lane_cells]
    set count [failing -to $lane_cells]
    set from_bank [worst -from $bank_cells -to $lane_cells]
    set from_sample [worst -from $sample_cells -to $lane_cells]
    set to_cascade [worst -from $lane_cells -to $cascade_cells]
    if {$into eq "-" || $from_bank eq "-" || $from_sample eq "-" || $to_cascade eq "-"} {
        utl::error FLW 971 "lanes: lane $lane has a path group without paths"
    }
    say [format "%-6s %10s %9d %14s %14s %16s" lane$lane $into $count $from_bank $from_sample $to_cascade]
    say "figure slack lane$lane into $into failing $count bank $from_bank sample $from_sample cascade $to_cascade"
}
set design [worst]
say ""
say "Worst path into each lane"
for {set lane 0} {$lane < $lanes} {incr lane} {
    say "lane$lane: [worst_path -to [sta_cells [lanes::registers lane$lane]]]"
}

# Every failing endpoint of the block, worst first
set paths [find_timing_paths -path_delay max -scenes slow -slack_max 0 -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
set total 0.0
set listed {}
foreach path $paths {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    if {[llength $listed] < 10} {
        lappend listed [format "%8.1f  %s" $slack [get_full_name [get_property $path endpoint]]]
    }
}
say ""
say "Failing endpoints of the block: [llength $paths], total [format %.1f $total] ps"
foreach line $listed {
    say $line
}
say "figure slack failing [llength $paths] total [format %.1f $total]"
say "design worst setup [set design] ps"
say "figure slack design $design"

close $report

# ==============================================================================
# check_floorplan.tcl
# Placed database against the floorplan and scan targets
# ==============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set odb_file     [setting SCAMANDER_ODB     build/flow/results/asap7/scamander/base/3_place.odb]
set config_file  [setting SCAMANDER_CONFIG  flow/config.mk]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set die_margin         2.16
set sram_master        fakeram_256x64
set sram_count         8
set sram_halo          2.0
set pair_channel       16.0
set centre_channel     12.0
set top_signal_layer   M7
set supply_pin_layers  {M8 M9}
set core_chains        16

# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc pass {message} {
    puts "ok    $message"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

read_db $odb_file
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# Make reads the configuration, so that the settings which the derivative
# includes from the block's file are seen too.
proc read_settings {file names} {
    if {![file exists $file]} {
        fail "no flow configuration $file"
        return {}
    }
    set rule "settings: ; @printf '%s\\n'"
    foreach name $names {
        append rule " '$name=\$($name)'"
    }
    if {[catch {exec env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -s --no-print-directory -f $file --eval $rule settings} output]} {
        fail "make cannot read $file: [lindex [split $output \n] 0]"
        return {}
    }
    set settings {}
    foreach line [split $output \n] {
        if {[regexp {^(\w+)=(.*)$} $line -> key value] && [string trim $value] ne ""} {
            dict set settings $key [string trim $value]
        }
    }
    foreach name $names {
        if {![dict exists $settings $name]} {
            fail "$file sets no $name"
        }
    }
    return $settings
}

set setting_names {DESIGN_NAME DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
set settings [read_settings $config_file $setting_names]
if {[llength [dict keys $settings]] != [llength $setting_names]} {
    puts "check_floorplan: $failures failures in $odb_file"
    exit 1
}
if {[dict get $settings DESIGN_NAME] ne [$block getName]} {
    fail "$config_file configures [dict get $settings DESIGN_NAME], the database holds [$block getName]"
}

set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
if {[layer_number $max_layer] > [layer_number $top_signal_layer] || [layer_number $min_layer] < 1} {
    fail "signal routing is set to $min_layer to $max_layer, outside M1 to $top_signal_layer"
} else {
    pass "signal routing $min_layer to $max_layer"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
}

proc setting_microns {settings name} {
    return [lmap value [dict get $settings $name] {format %.3f $value}]
}

# The level's outline is frozen in its flow configuration. The database
# must match it, with the core inset by the margin on every side.
set die_box  [box_microns $die]
set core_box [box_microns $core]
set frozen_die [setting_microns $settings DIE_AREA]
lassign $frozen_die die_x die_y die_width die_height
set frozen_core [lmap value [list $die_margin $die_margin [expr {$die_width - $die_margin}] \
    [expr {$die_height - $die_margin}]] {format %.3f $value}]
set outline_failures $failures
if {$die_x != 0 || $die_y != 0} {
    fail "flow settings give DIE_AREA [dict get $settings DIE_AREA], which does not start at the origin"
}
if {$die_box ne $frozen_die} {
    fail "die is $die_box um, the flow configuration gives $frozen_die"
}
if {$core_box ne $frozen_core} {
    fail "core is $core_box um, expected $frozen_core inside the $die_margin um margin"
}
if {[setting_microns $settings CORE_AREA] ne $frozen_core} {
    fail "flow settings give CORE_AREA [dict get $settings CORE_AREA], not $frozen_core inside the $die_margin um margin"
}
set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
if {abs($ratio - 2.0) > 1e-6} {
    fail [format "die is %.3f x %.3f um, a ratio of %.4f and not 2:1" [um [$die dx]] [um [$die dy]] $ratio]
}
if {$failures == $outline_failures} {
    pass [format "die %.2f x %.2f um (2:1), core %.2f x %.2f um inside a %.2f um margin" \
        [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $die_margin]
}

# The utilization band is the own utilization check's, on the final database
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]]

if {[llength $srams] != $sram_count} {
    fail "[llength $srams] SRAMs placed, expected $sram_count"
}

set row_failures $failures
set index 0
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], expected $expected at position $index from the west"
    }
    if {[$box yMax] != [$core yMax]} {
        fail "$name is [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] um off the north core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
        fail "$name lies outside the core"
    }
    if {$index > 0} {
        set gap [expr {[um [$box xMin]] - [um [[[lindex $srams [expr {$index - 1}]] getBBox] xMax]]}]
        set minimum [expr {$index % 2 ? $pair_channel : ($index == 4 ? $centre_channel : 2 * $sram_halo)}]
        if {$gap < $minimum - 0.001} {
            fail [format "gap of %.2f um west of %s, expected at least %.1f um" $gap $name $minimum]
        }
    }
    incr index
}
if {$failures == $row_failures} {
    pass "SRAM row: MY and R0 pairs, flush north, channels of $pair_channel and $centre_channel um"
}

# No cell within the halo of an SRAM
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
        set sram_box [$sram getBBox]
        set halo [ord::microns_to_dbu $sram_halo]
        if {[$box xMax] > [$sram_box xMin] - $halo && [$box xMin] < [$sram_box xMax] + $halo
            && [$box yMax] > [$sram_box yMin] - $halo && [$box yMin] < [$sram_box yMax] + $halo} {
            if {[incr intruders] <= 5} {
                fail "[$inst getName] lies within the $sram_halo um halo of [$sram getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within the $sram_halo um SRAM halos"
} elseif {$intruders > 5} {
    fail "$intruders cells lie within the SRAM halos"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc edge {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_y {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set sides {
    south {smp_* clk rst_n ring_clk ring_rst_n scan_*}
    north {wld_* seq_*}
    west  {csc_in_* ring_in_*}
    east  {csc_out_* ring_out_*}
}

set misplaced 0
set supply_pins {}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig [$bterm getSigType]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
        dict set supply_pins $name 1
        if {$layer ni $supply_pin_layers} {
            fail "supply pin $name is on $layer"
            incr misplaced
        }
        continue
    }
    if {[layer_number $layer] > [layer_number $top_signal_layer]} {
        fail "pin $name is on $layer, above $top_signal_layer"
        incr misplaced
    }
    set side ""
    dict for {candidate patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $candidate
            }
        }
    }
    if {[edge $bterm] ne $side} {
        fail "pin $name is on the [edge $bterm] edge, expected $side"
        incr misplaced
    }
    if {$side eq "east"} {
        set partner [$block findBTerm [string map {_out_ _in_} $name]]
        if {$partner eq "NULL" || [pin_y $partner] != [pin_y $bterm]} {
            fail "pin $name is not level with its west counterpart"
            incr misplaced
        }
    }
    if {$side eq "south" && abs([pin_x $bterm] - $die_centre) > [$die dx] / 4} {
        fail "pin $name lies outside the middle half of the south edge"
        incr misplaced
    }
    if {$side eq "north" && [llength $srams] == 8} {
        set west_edge [[[lindex $srams 3] getBBox] xMax]
        set east_edge [[[lindex $srams 4] getBBox] xMin]
        if {[pin_x $bterm] < $west_edge || [pin_x $bterm] > $east_edge} {
            fail "pin $name lies outside the centre channel of the SRAM row"
            incr misplaced
        }
    }
}
foreach net {VDD VSS} {
    if {![dict exists $supply_pins $net]} {
        fail "the block has no $net pin"
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "pins on their edges, east pins level with the west ones, supplies on [join $supply_pin_layers " and "]"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr floating] <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid on $net: $message"
        incr floating
    }
}
if {$floating == 0} {
    pass "every supply pin on VDD or VSS, both grids connected"
} elseif {$floating > 5} {
    fail "$floating supply pins are not connected"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                foreach pin {CLK A} {
                    if {[set input [[$candidate getInst] findITerm $pin]] ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# The scan loads of a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $found
}

# Scan flops whose D input a net reaches through at most a few gates
proc next_flops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$depth > 0 && ![[$inst getMaster] isSequential]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_flops [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc is_first_stage {inst} {
    return [regexp {(^|\.)stage1\$} [$inst getName]]
}

proc reaches_port {net port} {
    if {$port in [$net getBTerms]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set on_chain {}
set chain_errors 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
    set expected_clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set previous ""
    while {1} {
        if {$net ne "NULL" && [reaches_port $net $scan_out]} {
            break
        }
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
        if {[llength $loads] != 1} {
            fail "chain $chain breaks after $length flops ([llength $loads] scan loads)"
            incr chain_errors
            break
        }
        set flop [lindex $loads 0]
        if {[dict exists $on_chain $flop]} {
            fail "chain $chain meets [$flop getName] a second time"
            incr chain_errors
            break
        }
        if {$previous ne "" && [is_first_stage $previous]
            && $flop ni [next_flops [[$previous findITerm QN] getNet] 3]} {
            fail "chain $chain shifts the synchronizer stage [$previous getName] into [$flop getName]"
            incr chain_errors
        }
        dict set on_chain $flop $chain
        dict set clocks [clock_root [$flop findITerm CLK]] 1
        set previous $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$previous ne "" && [is_first_stage $previous]} {
        fail "chain $chain ends on the synchronizer stage [$previous getName]"
        incr chain_errors
    }
    if {[dict keys $clocks] ne [list $expected_clock]} {
        fail "chain $chain has clocks [dict keys $clocks], expected $expected_clock only"
        incr chain_errors
    }
    puts [format "      chain %2d  %-8s %5d flops" $chain $expected_clock $length]
}

if {[dict size $on_chain] != $scan_flops} {
    fail "[dict size $on_chain] of $scan_flops scan flops are on a chain"
    incr chain_errors
}
if {$chain_errors == 0} {
    pass "[expr {$core_chains + 1}] chains hold all $scan_flops scan flops, one clock each"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $odb_file"
    exit 1
}
puts "check_floorplan: pass"

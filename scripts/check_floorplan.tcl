# ==============================================================================
# check_floorplan.tcl
# Placed database against the floorplan and scan targets
# ==============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set odb_file     [setting SCAMANDER_ODB     build/flow/results/asap7/scamander/base/3_place.odb]
set outline_file [setting SCAMANDER_OUTLINE build/flow/stages/outline.mk]
set config_file  [setting SCAMANDER_CONFIG  flow/config.mk]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set target_utilization 52.0
set utilization_margin 5.0
set cell_growth        1.25
set sram_outline_area  702.24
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

proc read_settings {file} {
    set settings {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $channel
    return $settings
}

set settings [read_settings $config_file]
set outline  [read_settings $outline_file]

set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
if {[layer_number $max_layer] > [layer_number $top_signal_layer] || [layer_number $min_layer] < 1} {
    fail "signal routing is set to $min_layer to $max_layer, outside M1 to $top_signal_layer"
} else {
    pass "signal routing $min_layer to $max_layer"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set macros {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_SPACER" || [$master isFiller]} {
        # Fill and decap cells fill the rows and are not utilization
        continue
    } elseif {[$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The outline follows (synthesized cell area x 1.25 + 8 SRAMs) / 0.52 as a
# 2:1 rectangle, unless the SRAM row needs a wider core.
set synth_area   [dict get $outline SYNTH_CELL_AREA]
set formula_area [expr {($synth_area * $cell_growth + $sram_count * $sram_outline_area) / ($target_utilization / 100.0)}]
set row_limited  [expr {$core_area > 1.03 * $formula_area}]
set ratio        [expr {$core_width / $core_height}]
if {abs($ratio - 2.0) > 0.02} {
    fail [format "core is %.2f x %.2f um, not 2:1" $core_width $core_height]
} elseif {$core_area < 0.97 * $formula_area} {
    fail [format "core of %.0f um2 is smaller than the formula's %.0f um2" $core_area $formula_area]
} else {
    pass [format "core %.2f x %.2f um against the formula's %.0f um2%s" $core_width $core_height $formula_area \
        [expr {$row_limited ? ", widened for the SRAM row" : ""}]]
}

# Repair, scan and taps move the figure a few points either way from the target.
set low    [expr {$target_utilization - $utilization_margin}]
set high   [expr {$target_utilization + $utilization_margin}]
set figure [format "utilization %.1f%% (cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {$utilization > $high || ($utilization < $low && !$row_limited)} {
    fail "$figure, outside $low to $high%"
} elseif {$utilization < $low} {
    pass "$figure, below $low% because the SRAM row sets the core width"
} else {
    pass $figure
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

# ==============================================================================
# core_area.tcl
# Core and die outline from the synthesized cell area
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/1_synth.odb

# ------------------------------------------------------------------------------
# Synthesized cell area
# ------------------------------------------------------------------------------

set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set sram_total  [expr {$::scamander::sram_count * $::scamander::sram_width * $::scamander::sram_height}]
set core_target [expr {($cell_area * $::scamander::cell_growth + $sram_total) / $::scamander::utilization}]
set core_width  [expr {sqrt(2.0 * $core_target)}]

# A small netlist leaves the SRAM row wider than the formula's core.
set row_width [expr {[::scamander::sram_row_width] + 2 * $::scamander::row_end_margin}]
if {$core_width < $row_width} {
    puts "core_area: the SRAM row sets the width ([format %.2f $row_width] um)"
    set core_width $row_width
}

# The height is a whole number of eight-row steps (2.16 um), which are also
# whole M4 pitches, so an SRAM that is flush with the north edge has its M4
# pins on the tracks.
set site   $::scamander::site_width
set step   [expr {8 * $::scamander::row_height}]
set margin $::scamander::die_margin
set core_width  [expr {ceil($core_width / $site) * $site}]
set core_height [expr {round($core_width / 2.0 / $step) * $step}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "core_area: %d cells, %.1f um2, core %.3f x %.3f um" $cell_count $cell_area $core_width $core_height]

set outline [open $::env(SCAMANDER_OUTLINE) w]
puts $outline [format "DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $outline [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $outline [format "SYNTH_CELL_AREA = %.1f" $cell_area]
close $outline

# ==============================================================================
# floorplan.tcl
# SRAM row along the north edge
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_top [ord::dbu_to_microns [$core yMax]]
set centre_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]

set width    $::scamander::sram_width
set height   $::scamander::sram_height
set halo     $::scamander::macro_halo
set pair     $::scamander::pair_channel
set centre   $::scamander::centre_channel

# The fixed outline must leave room for the row and a margin at each end
set core_width [ord::dbu_to_microns [$core dx]]
set row_width  [::scamander::sram_row_width]
if {$row_width + 2 * $::scamander::row_end_margin > $core_width} {
    utl::error FLW 903 "floorplan: the SRAM row needs [format %.2f $row_width] um and two $::scamander::row_end_margin um ends, the core is [format %.2f $core_width] um wide"
}

set srams [::scamander::srams]
if {[llength $srams] != $::scamander::sram_count} {
    utl::error FLW 901 "floorplan: found [llength $srams] SRAMs, expected $::scamander::sram_count"
}

# ------------------------------------------------------------------------------
# Row
# ------------------------------------------------------------------------------

# Each pair faces its pins (west edge in R0) into a shared channel. Pairs
# stand back to back within a half, and the halves leave the centre channel.
set gaps [list $pair [expr {2 * $halo}] $pair $centre $pair [expr {2 * $halo}] $pair]
set x [expr {$centre_x - [::scamander::sram_row_width] / 2.0 + $halo}]
set y [expr {$core_top - $height}]

foreach inst $srams index {0 1 2 3 4 5 6 7} {
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    if {$index < 7} {
        set x [expr {$x + $width + [lindex $gaps $index]}]
    }
}

# place_macro puts the M4 pins on their tracks, and the core height is chosen
# so that this leaves the row flush with the north edge.
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax]} {
        utl::error FLW 902 "floorplan: [$inst getName] ends at [ord::dbu_to_microns [$box yMax]] um, not at the core edge"
    }
}

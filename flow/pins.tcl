# ==============================================================================
# pins.tcl
# Port placement by interface and edge
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set centre_x   [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]

# Pins are 0.24 um long, and each is placed by its centre.
set half_length 0.120

# Nearest track of an M4 or M5 pin (offset 0.012 um, pitch 0.048 um)
proc on_track {position} {
    return [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
}

# Ports of a bus, least significant bit first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ------------------------------------------------------------------------------
# South: samples, clocks, resets and scan, at the centre
# ------------------------------------------------------------------------------

set south [concat \
    [bus_bits scan_in 17] scan_en ring_rst_n ring_clk rst_n \
    [lreverse [bus_bits smp_data 32]] smp_valid clk smp_sym smp_sc \
    [bus_bits scan_out 17]]

set pitch [expr {6 * 0.048}]
set x [expr {$centre_x - $pitch * ([llength $south] - 1) / 2.0}]
foreach name $south {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $half_length] -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# ------------------------------------------------------------------------------
# North: weight load and sequencer, in the centre channel of the SRAM row
# ------------------------------------------------------------------------------

set north [concat \
    [bus_bits wld_data 32] wld_valid seq_adv_en seq_sym wld_ready \
    [lrange [bus_bits wld_data 64] 32 end]]

set pitch [expr {3 * 0.048}]
set x [expr {$centre_x - $pitch * ([llength $north] - 1) / 2.0}]
foreach name $north {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] [expr {$die_height - $half_length}]] -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# ------------------------------------------------------------------------------
# West and east: cascade and ring, each output level with its input
# ------------------------------------------------------------------------------

set west [concat \
    csc_in_valid [lreverse [bus_bits csc_in_data 64]] \
    ring_in_sof ring_in_valid [lreverse [bus_bits ring_in_data 16]]]

# The band is centred on the part of the edge below the SRAM row.
set band_top    [expr {[ord::dbu_to_microns [$core yMax]] - $::scamander::sram_height - 2 * $::scamander::macro_halo}]
set band_bottom [ord::dbu_to_microns [$core yMin]]
set pitch [expr {9 * 0.048}]
set y [expr {($band_top + $band_bottom) / 2.0 + $pitch * ([llength $west] - 1) / 2.0}]
foreach name $west {
    set east [string map {_in_ _out_} $name]
    place_pin -pin_name $name -layer M4 -location [list $half_length [on_track $y]] -pin_size {0.240 0.024} -force_to_die_boundary
    place_pin -pin_name $east -layer M4 -location [list [expr {$die_width - $half_length}] [on_track $y]] -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

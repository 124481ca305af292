# ==============================================================================
# clock_prepare.tcl
# Clock wire estimate and SRAM clock pins before the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The tree is routed on M5 and above, and the platform's clock estimate
# (51 ohm/um) would size it for much longer wires than that layer gives.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well before the registers around them. Their pins are taken off
# here and hung on the register tree in the post-CTS hook.
set ::scamander::sram_clocks {}
foreach inst [::scamander::srams] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 941 "clock_prepare: [$inst getName] has no clock net"
    }
    dict set ::scamander::sram_clocks [$inst getName] [$net getName]
    $pin disconnect
}

utl::info FLW 942 "clock_prepare: [dict size $::scamander::sram_clocks] SRAM clock pins taken off the tree"

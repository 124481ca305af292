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

# Each SRAM's clock pin is driven by a clock gate of its own in the wrapper
# (u_macro_gate), which passes an edge only in the cycles of an access. The
# tree builder would balance that gate's single load like a register's, or
# put the macro on a macro tree of its own; either clocks the macro late
# against its input registers (hold at FF on the macro inputs was -206 ps
# when the pins were balanced like register leaves). The gates' clock pins
# are taken off here, and the post-CTS hook feeds each from the net that
# clocks the gate of its wrapper's input register, beside the macro's pin.
set ::scamander::sram_clocks {}
foreach inst [::scamander::srams] {
    set name    [$inst getName]
    set wrapper [string range $name 0 end-[string length .u_macro]]
    set gate    [[ord::get_db_block] findInst "$wrapper.u_macro_gate.u_icg"]
    if {$gate eq "NULL"} {
        utl::error FLW 940 "clock_prepare: no clock gate found for $name"
    }
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL" || [[$inst findITerm clk] getNet] ne $gclk} {
        utl::error FLW 946 "clock_prepare: the clock pin of $name is not driven by [$gate getName]"
    }
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 941 "clock_prepare: [$gate getName] has no clock net"
    }
    dict set ::scamander::sram_clocks $name [$net getName]
    $pin disconnect
}

utl::info FLW 942 "clock_prepare: [dict size $::scamander::sram_clocks] SRAM clock gates taken off the tree"

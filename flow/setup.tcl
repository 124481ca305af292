# ==============================================================================
# setup.tcl
# Floorplan sizes and object queries shared by the hooks
# ==============================================================================

namespace eval scamander {

    # --------------------------------------------------------------------------
    # Sizes (um)
    # --------------------------------------------------------------------------

    variable sram_master    fakeram_256x64
    variable sram_width     16.72
    variable sram_height    42.0
    variable sram_count     8
    variable pair_channel   16.0
    variable centre_channel 12.0
    variable macro_halo     2.0
    variable row_end_margin 6.0
    variable die_margin     2.16
    variable row_height     0.27
    variable site_width     0.054

    # --------------------------------------------------------------------------
    # Queries
    # --------------------------------------------------------------------------

    # SRAM instances from west to east, in the order of their antenna index
    proc srams {} {
        variable sram_master
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $sram_master} {
                lappend found [list [$inst getName] $inst]
            }
        }
        return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
    }

    # Width of the SRAM row from the outer edge of one end halo to the other
    proc sram_row_width {} {
        variable sram_width
        variable pair_channel
        variable centre_channel
        variable macro_halo
        return [expr {8 * $sram_width + 4 * $pair_channel + $centre_channel + 6 * $macro_halo}]
    }

    # Clock port that a register's clock pin hangs from, through gates and buffers
    proc clock_root {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set driver "NULL"
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                    break
                }
            }
            if {$driver eq "NULL"} {
                return ""
            }
            set cell [$driver getInst]
            set input "NULL"
            foreach pin {CLK A} {
                set input [$cell findITerm $pin]
                if {$input ne "NULL"} {
                    break
                }
            }
            if {$input eq "NULL"} {
                return ""
            }
            set net [$input getNet]
        }
        return ""
    }
}

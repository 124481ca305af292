# =============================================================================
# slvt_swap.tcl
# Database copy with every RVT cell swapped to SLVT
# =============================================================================

read_db $::env(OWN_ODB)
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}

write_db $::env(OWN_BAD_ODB)
puts "slvt_swap: $swapped cells swapped to SLVT in $::env(OWN_BAD_ODB)"

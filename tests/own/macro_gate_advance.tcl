# =============================================================================
# macro_gate_advance.tcl
# Database copy with the advance enable in each SRAM clock gate
# =============================================================================

read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]

# Advance copy of the weight store
set copy ""
set gates {}
foreach inst [$block getInsts] {
    if {[string match {u_seq_ctrl.g_advance\\\[0\\\].advance_copy*} [$inst getName]]} {
        set copy $inst
    }
    if {[string match *.u_macro_gate.u_icg [$inst getName]]} {
        lappend gates $inst
    }
}
if {$copy eq ""} {
    puts "macro_gate_advance: no advance copy u_seq_ctrl.g_advance\[0\] in $::env(OWN_ODB)"
    exit 1
}
if {[llength $gates] == 0} {
    puts "macro_gate_advance: no SRAM clock gate (u_macro_gate) in $::env(OWN_ODB)"
    exit 1
}

# The copy's register drives QN, so an inverter gives the advance itself
set advance [odb::dbNet_create $block bad_advance]
set inverter [odb::dbInst_create $block $inverter_master bad_advance_inv]
[$inverter findITerm A] connect [[$copy findITerm QN] getNet]
[$inverter findITerm Y] connect $advance
$inverter setLocation {*}[$copy getLocation]
$inverter setPlacementStatus PLACED

# Each gate's enable ANDed with the advance
set index 0
foreach gate $gates {
    set enable [$gate findITerm ENA]
    set chip_enable [$enable getNet]
    set net [odb::dbNet_create $block bad_macro_enable_$index]
    set cell [odb::dbInst_create $block $and_master bad_macro_enable_$index]
    $enable disconnect
    [$cell findITerm A] connect $chip_enable
    [$cell findITerm B] connect $advance
    [$cell findITerm Y] connect $net
    $enable connect $net
    $cell setLocation {*}[$gate getLocation]
    $cell setPlacementStatus PLACED
    incr index
}

write_db $::env(OWN_BAD_ODB)
puts "macro_gate_advance: $::env(OWN_BAD_ODB) has the advance ANDed into $index SRAM clock gate enables"

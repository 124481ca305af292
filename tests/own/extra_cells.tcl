# =============================================================================
# extra_cells.tcl
# Database copy with 8% more standard-cell area
# =============================================================================

read_db $::env(OWN_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set core [$block getCoreArea]

set cell_area 0.0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isCore] && $type ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
}
set flop_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set count [expr {int(ceil(0.08 * $cell_area / $flop_area))}]

for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master "extra_flop_$index"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}

write_db $::env(OWN_BAD_ODB)
puts "extra_cells: $::env(OWN_BAD_ODB) holds $count more flops ([format %.1f [expr {$count * $flop_area}]] um2)"

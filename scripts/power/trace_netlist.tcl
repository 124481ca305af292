# =============================================================================
# trace_netlist.tcl
# Cell connectivity and hold-cell chain ends of a database
# =============================================================================

set odb_file      $::env(POWER_ODB)
set cells_file    $::env(POWER_CELLS)
set chains_file   $::env(POWER_CHAINS)
set hold_pattern  $::env(POWER_HOLD_PATTERN)

if {![file exists $odb_file]} {
    puts "trace_netlist: no database at $odb_file"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

set cells [open $cells_file w]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
    puts $cells [join [list port [plain [$port getName]] [$port getIoType] [plain [[$port getNet] getName]]] \t]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set fields [list inst [plain [$inst getName]] [$master getName] [$master getType]]
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
        lappend fields [[$term getMTerm] getName] [$term getIoType] [plain [[$term getNet] getName]]
    }
    puts $cells [join $fields \t]
}
close $cells

# -----------------------------------------------------------------------------
# Hold-cell chains
# -----------------------------------------------------------------------------

# A chain runs on through hold cells and buffers, and ends at the first pin
# of any other cell or at an output port.
set chains [open $chains_file w]
set count 0
foreach inst [$block getInsts] {
    if {![regexp $hold_pattern [plain [$inst getName]]]} continue
    incr count
    set ends {}
    set passed 0
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach term [$cell getITerms] {
            if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            foreach sink [$net getITerms] {
                if {[$sink getIoType] ne "INPUT"} continue
                set next [$sink getInst]
                set next_master [[$next getMaster] getName]
                if {[regexp $hold_pattern [plain [$next getName]]] || [regexp {^(HB|BUF)} $next_master]} {
                    if {![dict exists $seen $next]} {
                        dict set seen $next 1
                        incr passed
                        lappend queue $next
                    }
                } else {
                    lappend ends "[plain [$next getName]]/[[$sink getMTerm] getName]"
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} {
                    lappend ends "port:[plain [$port getName]]"
                }
            }
        }
    }
    if {![llength $ends]} {
        lappend ends none
    }
    puts $chains [join [list [plain [$inst getName]] [[$inst getMaster] getName] $passed {*}$ends] \t]
}
close $chains
puts "trace_netlist: [llength [$block getInsts]] cells, $count hold cells from $odb_file"

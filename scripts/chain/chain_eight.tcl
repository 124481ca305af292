# ==============================================================================
# chain_eight.tcl
# Eight abutted instances timed across their joints
# ==============================================================================

set tech_lef  $::env(CHAIN_TECH_LEF)
set lef       $::env(CHAIN_LEF)
set library   $::env(CHAIN_LIB)
set netlist   $::env(CHAIN_NETLIST)
set top       $::env(CHAIN_TOP)
set cell      $::env(CHAIN_CELL)
set count     $::env(CHAIN_COUNT)
set pitch     $::env(CHAIN_PITCH)
set delay     $::env(CHAIN_DELAY)
set clocks    $::env(CHAIN_CLOCKS)
set arrivals  $::env(CHAIN_ARRIVALS)
set derates   $::env(CHAIN_DERATES)

foreach file [list $tech_lef $lef $library $netlist] {
    if {![file exists $file]} {
        puts "chain_eight: no file $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Views and netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $lef
read_liberty $library
read_verilog $netlist
link_design $top
puts "linked"

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    puts "chain_eight: no LEF macro $cell"
    exit 1
}
set units [$block getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts "macro $cell [expr {$width / double($units)}] [expr {$height / double($units)}] $units"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# West to east in R0, the head at the origin
set step [expr {round($pitch * $units)}]
$block setDieArea [odb::new_Rect 0 0 [expr {$step * ($count - 1) + $width}] $height]
for {set position 0} {$position < $count} {incr position} {
    set inst [$block findInst u_$position]
    if {$inst eq "NULL"} {
        puts "chain_eight: no instance u_$position"
        exit 1
    }
    $inst setOrient R0
    $inst setOrigin [expr {$position * $step}] 0
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "place u_$position [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Joint pins as placed, in database units. The shapes are moved by the
# origin only, which holds for R0, the one orientation that the check accepts.
foreach inst [$block getInsts] {
    lassign [$inst getOrigin] x y
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(csc|ring)_(in|out)_} $name]} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                puts "pin [$inst getName] $name $layer [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}]\
                      [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# One clock per instance and clock port, each on its own top port, so that
# each instance's arrival is a source latency of a propagated clock. An
# ideal clock would take the macro's clock tree delay off both ends of a
# joint, while the chip's tree drives the real pins.
set groups {}
foreach {port period setup hold} $clocks {
    set members {}
    for {set position 0} {$position < $count} {incr position} {
        set name ${port}_$position
        create_clock -name $name -period $period [get_ports $name]
        set_clock_latency -source [lindex [dict get $arrivals $port] $position] [get_clocks $name]
        set_clock_uncertainty -setup $setup [get_clocks $name]
        set_clock_uncertainty -hold $hold [get_clocks $name]
        lappend members $name
    }
    set_propagated_clock [get_clocks $members]
    lappend groups -group [get_clocks $members]
}
set_clock_groups -asynchronous {*}$groups

# The views hold no derate, so the SDC's own go on the models' arcs. Their
# setup and hold values are taken as written, because OpenSTA scales a hold
# check by the early factor and a setup check by the late one, which would
# relax every hold value and the negative setup values of most input pins.
foreach {kind factor} $derates {
    set_timing_derate -$kind -cell_delay $factor
}
puts "constrained"

# ------------------------------------------------------------------------------
# Joints
# ------------------------------------------------------------------------------

set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
for {set position 1} {$position < $count} {incr position} {
    set upstream u_[expr {$position - 1}]
    set downstream u_$position
    foreach group {csc ring} {
        set outputs [get_pins $upstream/${group}_out_*]
        set inputs [get_pins $downstream/${group}_in_*]

        # Slack of every input pin of the joint, so that an untimed one shows
        foreach pin $inputs {
            puts "endpoint $position $group [get_full_name $pin] [get_property $pin $property]"
        }

        set paths [find_timing_paths -through $outputs -to $inputs -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "joint $position $group none none none"
            continue
        }
        set path [lindex $paths 0]
        puts "joint $position $group [get_full_name [get_property $path startpoint]]\
              [get_full_name [get_property $path endpoint]] [get_property $path slack]"
        report_checks -through $outputs -to $inputs -path_delay $delay -format full_clock_expanded -digits 1
    }
}
puts "session done"

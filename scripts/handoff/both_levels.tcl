# ==============================================================================
# both_levels.tcl
# Both levels' views linked and timed in one session
# ==============================================================================

set tech_lef  $::env(BOTH_TECH_LEF)
set lefs      $::env(BOTH_LEFS)
set libraries $::env(BOTH_LIBS)
set netlist   $::env(BOTH_NETLIST)
set top       $::env(BOTH_TOP)
set instances $::env(BOTH_INSTANCES)
set clocks    $::env(BOTH_CLOCKS)

foreach file [concat [list $tech_lef $netlist] $lefs $libraries] {
    if {![file exists $file]} {
        puts "both_levels: no file $file"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
puts "views read"

# Cells as the session holds them
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        puts "lef_macro [$library getName] [$master getName]"
    }
}
foreach library [get_libs *] {
    foreach cell [get_lib_cells -quiet [get_name $library]/*] {
        puts "liberty_cell [get_name $library] [get_name $cell]"
    }
}

read_verilog $netlist
link_design $top
puts "linked"

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach {instance cell} $instances {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        puts "instance $instance none none none"
        continue
    }
    set liberty_cell [get_lib_cells -quiet -of_objects [get_cells $instance]]
    set liberty_name [expr {[llength $liberty_cell] == 1 ? [get_full_name $liberty_cell] : "none"}]
    puts "instance $instance [[$inst getMaster] getName] [[[$inst getMaster] getLib] getName] $liberty_name"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

foreach {port period} $clocks {
    create_clock -name $port -period $period [get_ports $port]
}

# A top port is named after its block's cell, two underscores and the
# block's port, so that one block's pattern never matches the other's ports.
# The ring ports are timed at ring_clk and the others at clk, as in the
# block's own constraints.
set groups {}
foreach {instance cell} $instances {
    lappend groups -group [get_clocks ${cell}__clk] -group [get_clocks ${cell}__ring_clk]
    set clock_ports [list ${cell}__clk ${cell}__ring_clk]
    foreach port [get_ports -quiet ${cell}__*] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set clock [expr {[string match ${cell}__ring_* $name] ? "${cell}__ring_clk" : "${cell}__clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock [get_clocks $clock] $port
        } else {
            set_output_delay 0 -clock [get_clocks $clock] $port
        }
    }
}
set_clock_groups -asynchronous {*}$groups
puts "constrained"

# ------------------------------------------------------------------------------
# Paths through each block
# ------------------------------------------------------------------------------

foreach {instance cell} $instances {
    set outputs [get_pins -quiet $instance/* -filter "direction == output"]
    set inputs [get_pins -quiet $instance/* -filter "direction == input"]
    foreach {side pins} [list out $outputs in $inputs] {
        if {[llength $pins] == 0} {
            puts "path $instance $side none none none"
            continue
        }
        if {$side eq "out"} {
            set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        }
        if {[llength $paths] == 0} {
            puts "path $instance $side none none none"
            continue
        }
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts "path $instance $side $start $end [get_property $path slack]"
        if {$side eq "out"} {
            report_checks -through $pins -path_delay max -format full -digits 1
        } else {
            report_checks -to $pins -path_delay max -format full -digits 1
        }
    }
}
puts "session done"

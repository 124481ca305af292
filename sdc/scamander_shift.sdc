# ==============================================================================
# scamander_shift.sdc
# Scan shift mode constraints, in ps and fF
# ==============================================================================

set shift_period 10000.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it is derated twice as far as the cells
# that have slow and fast views.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds scan_en high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains, 16 on clk and bit 16 on ring_clk
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -min 0                             $core_scan_inputs
set_input_delay  {*}$core_outside -max [expr {0.50 * $shift_period}] $core_scan_inputs
set_output_delay {*}$core_outside -min 0                             $core_scan_outputs
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_scan_outputs
set_input_delay  {*}$ring_outside -min 0                             [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_outside -max [expr {0.50 * $shift_period}] [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -min 0                             [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $shift_period}] [get_ports {scan_out[16]}]

# Functional ports get half the shift period, so that every input and output
# stays constrained in this mode.
set core_inputs  [get_ports {smp_* seq_* wld_data[*] wld_valid csc_in_*}]
set core_outputs [get_ports {wld_ready csc_out_*}]
set_input_delay  {*}$core_outside -min 0                             $core_inputs
set_input_delay  {*}$core_outside -max [expr {0.50 * $shift_period}] $core_inputs
set_output_delay {*}$core_outside -min 0                             $core_outputs
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] $core_outputs

set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay  {*}$ring_outside -min 0                             $ring_inputs
set_input_delay  {*}$ring_outside -max [expr {0.50 * $shift_period}] $ring_inputs
set_output_delay {*}$ring_outside -min 0                             $ring_outputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $shift_period}] $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# Both resets are asserted asynchronously and released through their reset
# synchronizers, so each path is bounded at one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The reset synchronizers take their reset at any time, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# The tester drives clk and ring_clk from separate pins, so the handshake
# synchronizers and the data they hold stay bounded at one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# A synchronizer's first stage takes its input at any time, so the crossings
# have no hold check.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

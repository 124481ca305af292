# ==============================================================================
# scamander_func.sdc
# Functional mode constraints, in ps and fF
# ==============================================================================

set clk_period  904.22
set ring_period 5000.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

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

# Functional mode holds scan_en low. The flow runs without SIGNOFF_MODE and
# leaves scan_en free, so that the shift paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en reaches every scan flop and clock gate but changes only in shift
    # mode, so in the flow its setup paths get half the shift period, as the
    # shift SDC gives them, and repair leaves its fanout tree alone.
    set_max_delay 5000.0 -from [get_ports scan_en]
}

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

# Samples
set smp_inputs [get_ports {smp_data[*] smp_valid smp_sym smp_sc}]
set_input_delay  {*}$core_outside -min 0                            $smp_inputs
set_input_delay  {*}$core_outside -max [expr {0.45 * $clk_period}]  $smp_inputs

# Weight load and sequencer
set north_inputs [get_ports {wld_data[*] wld_valid seq_adv_en seq_sym}]
set_input_delay  {*}$core_outside -min 0                            $north_inputs
set_input_delay  {*}$core_outside -max [expr {0.50 * $clk_period}]  $north_inputs
set_output_delay {*}$core_outside -min 0                            [get_ports wld_ready]
set_output_delay {*}$core_outside -max [expr {0.50 * $clk_period}]  [get_ports wld_ready]

# Cascade
set csc_inputs  [get_ports {csc_in_data[*] csc_in_valid}]
set csc_outputs [get_ports {csc_out_data[*] csc_out_valid}]
set_input_delay  {*}$core_outside -min 0                            $csc_inputs
set_input_delay  {*}$core_outside -max [expr {0.65 * $clk_period}]  $csc_inputs
set_output_delay {*}$core_outside -min 0                            $csc_outputs
set_output_delay {*}$core_outside -max [expr {0.65 * $clk_period}]  $csc_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid ring_in_sof}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sof}]
set_input_delay  {*}$ring_outside -min 0                            $ring_inputs
set_input_delay  {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_inputs
set_output_delay {*}$ring_outside -min 0                            $ring_outputs
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_outputs

# In the flow only, the ring inputs' hold is repaired against an input that
# comes 30 ps early. On the derivative's Release 2.1 layout the flow's
# repair stage saw no hold slack under +7.4 ps, while sign-off at FF found
# -8.2 ps from ring_in_data[6] to the first line register, whose clock leaf
# arrives 37 ps after the register that these inputs are timed from. Sign-off
# and every check that sets SIGNOFF_MODE keep the budget above.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$ring_outside -min -30.0 $ring_inputs
}

# Scan chains, 16 on clk and bit 16 on ring_clk
# The shift budgets also apply here, so that the flow, which leaves scan_en
# free, times and repairs the chain ends at the functional clocks.
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_outside -min 0                            $core_scan_inputs
set_input_delay  {*}$core_outside -max [expr {0.50 * $clk_period}]  $core_scan_inputs
set_output_delay {*}$core_outside -min 0                            $core_scan_outputs
set_output_delay {*}$core_outside -max [expr {0.50 * $clk_period}]  $core_scan_outputs
set_input_delay  {*}$ring_outside -min 0                            [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -min 0                            [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[16]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# rst_n is asserted asynchronously and released through the core reset
# synchronizer, so its path is bounded at one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# The core reset synchronizer takes rst_n at any time, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is released through the ring reset synchronizer, so its path is
# bounded at one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]

# The ring reset synchronizer takes ring_rst_n at any time, so there is no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# clk and ring_clk are asynchronous. The only paths between them are the
# request, acknowledge and core reset state synchronizers and the address,
# data and read data that the ring handshake holds while they resolve. Each
# is bounded at one core period, well inside the two-flop latency either way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# A synchronizer's first stage takes its input at any time, and the held data
# is stable for two cycles of the receiving clock, so neither has a hold check.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

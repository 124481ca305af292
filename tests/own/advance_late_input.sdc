# ==============================================================================
# advance_late_input.sdc
# Functional constraints with seq_adv_en arriving late
# ==============================================================================

source [file join [file dirname [info script]] .. .. sdc scamander_func.sdc]

# With 95% of the period outside, no port register of the enable meets setup
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.95 * $clk_period}] [get_ports seq_adv_en]

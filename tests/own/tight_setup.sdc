# ==============================================================================
# tight_setup.sdc
# Functional constraints with 700 ps of setup uncertainty
# ==============================================================================

source [file join [file dirname [info script]] .. .. sdc scamander_func.sdc]

# About 200 ps per stage remain, so the advance paths cannot meet setup
set_clock_uncertainty -setup 700 [get_clocks clk]

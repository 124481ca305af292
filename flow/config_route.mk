# ==============================================================================
# config_route.mk
# ORFS settings from the clock tree to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_prepare.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Run 2 ended 4.9 ps short of setup after routing with no setup margin, and
# left 11 scan-path pins over the 320 ps slew limit, so repair after the tree
# and at global routing aims 10 ps and 20% inside the limits.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock.tcl

# ------------------------------------------------------------------------------
# Repair on the routed block (flow/eco.tcl)
# ------------------------------------------------------------------------------

# Margins in ps, for repair from extracted parasitics
export ECO_SETUP_MARGIN       = 5
export ECO_HOLD_MARGIN        = 10

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_prepare.tcl

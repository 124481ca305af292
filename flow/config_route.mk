# ==============================================================================
# config_route.mk
# ORFS settings from the clock tree to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_prepare.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_prepare.tcl

# ==============================================================================
# config_route.mk
# ORFS settings from the clock tree to GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_prepare.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Margins from runs 4 and 5 (runs/closure_fixed_outline.rst). Between the
# global-route estimate and extraction, the worst 1,000 setup endpoints at SS
# lost up to 34.0 ps and the worst 1,000 hold endpoints at FF up to 14.2 ps.
# Hold keeps 5 ps on the routed block above that loss. Slew and capacitance
# repair aims 20% inside the limits, which left 288 ps of slew in run 5.
export SETUP_SLACK_MARGIN     = 35
export HOLD_SLACK_MARGIN      = 20
export CTS_HOLD_SLACK_MARGIN  = 22
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock.tcl

# ------------------------------------------------------------------------------
# Repair on the routed block (flow/eco.tcl)
# ------------------------------------------------------------------------------

# Margins in ps, for repair from extracted parasitics. The in-place step
# undoes any swap that takes hold below ECO_HOLD_MARGIN, the routed margin
# that the earlier stages aim for.
export ECO_SETUP_MARGIN       = 5
export ECO_HOLD_MARGIN        = 5
# Detailed-route passes of the rerouting round, which must end clean
export ECO_ROUTE_END_ITERATION = 30

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_prepare.tcl

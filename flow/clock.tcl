# ==============================================================================
# clock.tcl
# Port budgets and repair after the clock tree
# ==============================================================================

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
source $::env(SCAMANDER_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

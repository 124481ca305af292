# ==============================================================================
# extract.tcl
# Parasitics of a routed database for the repair stage
# ==============================================================================

# Extraction reorders the nets' wires in the database, after which a detailed
# route of the same session saw hundreds of thousands of false violations.
# It therefore runs in a session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAMANDER_EXTRACT_ODB) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(SCAMANDER_EXTRACT_SPEF)

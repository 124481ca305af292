# ==============================================================================
# extract.tcl
# Parasitics of a routed database for the repair stage
# ==============================================================================

# Extraction rewrites the nets' wires in the database. A repair round that
# extracted in its own session saw 617,774 violations at 30% of its first
# detailed-route pass, so extraction runs here and writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAMANDER_EXTRACT_ODB) 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(SCAMANDER_EXTRACT_SPEF)

# ============================================================================
# extract.tcl : parasitics of the routed database for the ECO stage
# ============================================================================

# Run in a session of its own, because extract_parasitics drops the
# router's patches from the database it works on, and the ECO stage must
# write an untouched one. Reads EXTRACT_ODB and writes ECO_SPEF.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# ============================================================================
# final_eco_extract.tcl
# Nominal extraction of a copy for the final ECO
# ============================================================================

# extract_parasitics rewrites the routed wires of the database that it
# reads, so the ECO extracts a copy in a session of its own.

read_db $::env(DMS_EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(DMS_EXTRACT_SPEF)

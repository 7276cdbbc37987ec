# ============================================================================
# eco_extract.tcl
# Extraction of the ECO's corners in a session of its own
# ============================================================================

# extract_parasitics rewrites the routed wires of the database that it works
# on and drops the router's minimum-area patches (7,432 Metal2 misses in run
# R07), so the ECO extracts a copy in this separate session.

read_db $::env(DMS_EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# adjust_rc scales only the resistance when it comes before the extraction,
# so it follows it, and its factors count from the nominal extraction.
set scale $::env(DMS_ECO_C_SCALE)
foreach corner {slow fast} factor [list [expr {1.0 + $scale}] [expr {1.0 - $scale}]] {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(DMS_EXTRACT_SPEF)_$corner.spef
}

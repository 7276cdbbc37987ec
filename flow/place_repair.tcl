# ============================================================================
# place_repair.tcl
# Setup repair on the legal placement
# ============================================================================

# The resize step buffers high fan-out nets with small buffers and does no
# timing repair, which leaves several nanoseconds of setup to the tree stage.
# Setup is repaired here so that the placed database reflects the design's
# own paths; hold waits for the real clock tree.
# The detailed placement step loads the platform's wire RC again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

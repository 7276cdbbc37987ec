# ============================================================================
# flow.sdc
# Place-and-route constraints with the scan enable left free
# ============================================================================

# The flow copies this file between stages, so func.sdc is found through the
# path that the flow configuration exports.
source [file join [file dirname $::env(DMS_FLOW_SDC)] func.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is released here so that the shift paths between scan flip-flops
# are timed at the functional clocks and get hold repair. Sign-off times
# them, and the enable itself, in shift mode at 25 MHz.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_arrival -max 3.4 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]

# The enable is static while the functional clocks run, and changes only
# between shift and capture at the 25 MHz tester clock. Its paths to several
# thousand scan enable pins are therefore not repaired to the clk period
# here, but timed in sign-off's shift mode.
set_false_path -from [get_ports scan_en]

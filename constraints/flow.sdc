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
# are timed at the functional clocks and get hold repair. From the tree
# stage on, the enable itself is timed at the core clock with the pixel
# input's budget, well inside the 25 MHz shift cycle at which sign-off's
# shift mode times it, so that its buffer tree gets setup and hold repair.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_arrival -max 3.4 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]

# Before the tree stage the enable still hangs on the fanout buffers of
# timing-driven placement, and its paths would read as the worst of the
# block and draw the placement. Its own tree is built after global
# placement, so until the clock tree exists these paths are not timed.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_false_path -from [get_ports scan_en]
}

# ============================================================================
# route_clock.tcl
# Late clock padding taken out on a trial global route
# ============================================================================

# The tree stage balances on placement estimates. Once routed, the long-wire
# buffers inside a gated tree drive their nets slower than estimated, and
# the padding below them sets the insertion (eleven solver pins at 3.035 ns
# behind two buf_2 cells in run R24). The ECO can shrink a delay cell in the
# router's session but cannot remove one there (run R25), so the padding
# above late branches is shrunk or removed here, on the parasitics of a
# trial global route, before the stage's own global route.

set ::clock_wire_models       {}
set ::clock_pad_prefix        clock_grt_pad
set ::clock_macro_advance     $::env(DMS_SRAM_CLOCK_ADVANCE)
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_pad_removal_limit $::env(DMS_GRT_PAD_REMOVALS)

set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# Same window as the ECO's, above the median arrival of clk
set branches [clock_branches clk]
set values   [lsort -real [dict values [sink_arrivals $branches]]]
set target   [expr {[lindex $values [expr {[llength $values] / 2}]] + $::env(DMS_ECO_CLOCK_WINDOW) / 2}]
report_clock clk [sink_arrivals $branches]

for {set pass 1} {$pass <= 3} {incr pass} {
  set shrunk   [shrink_pass $branches [sink_arrivals $branches] $target $::env(DMS_ECO_CLOCK_WINDOW)]

  # replace_cell leaves the nets of a shrunk cell marked stale, and the
  # removal below then stopped with EST-0104 (run HR28). Placement
  # parasitics clear the marks, and the global route's are estimated again.
  if {$shrunk} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
  set removed  [remove_pads]
  set branches [clock_branches clk]
  puts "Route clock pass $pass: $shrunk padding cells shrunk, $removed removed"
  report_clock clk [sink_arrivals $branches]
  if {!$shrunk && !$removed} break
}

# The stage's own global route starts from nothing
grt::clear_route_guides

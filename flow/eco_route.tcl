# ============================================================================
# eco_route.tcl
# Timing and electrical repair on the routed block
# ============================================================================

# Sourced at the end of the detailed-routing stage, in the router's own
# session. Run in a new session, the detailed router took the wires that it
# read back for obstacles, and a full second route brought back the slews
# that the repair had removed (run R06). Here the router keeps its state, so
# its second call routes only the nets that the repair touched. Every cell
# that the repair leaves alone is locked, so only new and resized cells move.

if {!$::env(DMS_ECO)} {
  puts "ECO skipped: DMS_ECO is 0"
  return
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flow's extraction rules are nominal. The slow corner is timed with
# resistance and capacitance scaled up and the fast corner scaled down, by
# DMS_ECO_RC_SCALE, because sign-off extracts each corner at its own extreme.
# The extraction runs on a copy of the database in a session of its own.
set ::eco_extract_script [file join [file dirname [info script]] eco_extract.tcl]

proc extract_corners {tag} {
  set copy $::env(RESULTS_DIR)/5_2_route_$tag.odb
  set spef $::env(RESULTS_DIR)/5_2_route_$tag
  write_db $copy
  set ::env(DMS_EXTRACT_DB)   $copy
  set ::env(DMS_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::eco_extract_script >@ stdout 2>@ stderr
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner ${spef}_$corner.spef
  }
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

extract_corners before

# Port budgets are taken from the routed tree, so the flow SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(DMS_FLOW_SDC)
set_propagated_clock [all_clocks]
report_state "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

repair_design -slew_margin $::env(DMS_ECO_SLEW_MARGIN) -cap_margin $::env(DMS_ECO_CAP_MARGIN)

# Setup is repaired without new buffers, which can string into chains
repair_timing -setup -skip_buffering -setup_margin $::env(DMS_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(DMS_ECO_HOLD_MARGIN) -max_buffer_percent 5
report_state "after repair, before routing"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Resized cells are unlocked with the new ones, since a larger master can
# overlap its neighbours.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  incr changed
  $inst setPlacementStatus PLACED
}
detailed_placement

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cells new or resized: $changed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route {*}$::all_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_corners after
report_state "after routing"

# ============================================================================
# eco_route.tcl
# Timing and electrical repair on the routed block
# ============================================================================

# Sourced after the fill stage has copied the routed database (5_route.odb),
# so the repaired database replaces 6_1_fill.odb. Every cell that the repair
# leaves alone is locked, so only new and resized cells move, and only the
# nets at their pins are routed again.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The flow's extraction rules are nominal. The slow corner is timed with
# resistance and capacitance scaled up and the fast corner scaled down, by
# DMS_ECO_RC_SCALE, because sign-off extracts each corner at its own extreme.
# adjust_rc scales only the resistance when it comes before the extraction,
# so it follows it, and its factors count from the nominal extraction.
proc extract_corners {} {
  set scale $::env(DMS_ECO_RC_SCALE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow fast} factor [list [expr {1.0 + $scale}] [expr {1.0 - $scale}]] {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    set spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}

extract_corners

# Port budgets are taken from the routed tree, so the flow SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(DMS_FLOW_SDC)
set_propagated_clock [all_clocks]
report_state "before repair"

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Master, location, orientation and pin connections of every cell
proc cell_record {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [cell_record $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

repair_design -slew_margin $::env(DMS_ECO_SLEW_MARGIN) -cap_margin $::env(DMS_ECO_CAP_MARGIN)
# Setup is repaired without new buffers, which can string into chains, and
# whose removal the incremental router cannot follow (GRT-0703).
repair_timing -setup -skip_buffering -setup_margin $::env(DMS_ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(DMS_ECO_HOLD_MARGIN) -max_buffer_percent 5
report_state "after repair, before routing"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Resized cells are unlocked with the new ones, since a larger master can
# overlap its neighbours.
set touched_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  }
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

# Nets of cells that are new, resized, moved, flipped, reconnected or removed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  set now [cell_record $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $now} continue
    foreach {pin net_name} [lindex $old 3] {
      dict set touched_nets $net_name 1
    }
  }
  foreach {pin net_name} [lindex $now 3] {
    dict set touched_nets $net_name 1
  }
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach {pin net_name} [lindex $record 3] {
      dict set touched_nets $net_name 1
    }
  }
}
# The router misreads the existing wires at macro pins and ports when it
# routes again around them (DRT-1010, a non-orthogonal wire that is not in
# the database), so every net at a macro or a port is routed again as well,
# the SRAM clock nets included.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set outside [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set outside 1
    }
  }
  if {$outside} {
    dict set touched_nets [$net getName] 1
  }
}
puts "ECO cells new or resized: $changed, nets to route again: [dict size $touched_nets]"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna repair, as in the routing stage
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 951 "the ECO left unrouted nets"
}

filler_placement $::env(DMS_ECO_FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_corners
report_state "after routing"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

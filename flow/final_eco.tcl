# ============================================================================
# final_eco.tcl
# Antenna and clock-pin slew repair on the finished layout
# ============================================================================

# Sourced by 'make REVISION=hr eco' through the flow's run target. It reads
# the variant's 6_final.odb, mends what the routed-block ECO of the route
# stage leaves (antenna nets, whose rounds it does not judge again, and
# clock leaves whose pins are over the clock slew limit at typical), routes
# only the touched nets, and writes 6_1_fill.odb for the flow's final report
# and GDS. Every cell that it does not add stays where it is.

source $::env(SCRIPTS_DIR)/util.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Clock-pin slew is judged at typical, so the session loads that corner
# alone, with parasitics extracted at nominal.
set ::env(CORNERS) typ
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DMS_FINAL_ECO_INPUT)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(DMS_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set ::extract_script [file join [file dirname [info script]] final_eco_extract.tcl]

proc extract {tag} {
  set copy $::env(RESULTS_DIR)/final_eco_$tag.odb
  set spef $::env(RESULTS_DIR)/final_eco_$tag.spef
  write_db $copy
  set ::env(DMS_EXTRACT_DB)   $copy
  set ::env(DMS_EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::extract_script >@ stdout 2>@ stderr
  file delete $copy
  read_spef $spef
}

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------

set slew_limit [expr {$::env(DMS_FINAL_ECO_CLOCK_SLEW) * (1.0 - $::env(DMS_FINAL_ECO_MARGIN) / 100.0)}]

proc clock_slew_violators {limit} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend found [list $pin $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc report_clock_slews {label limit} {
  set found [clock_slew_violators $limit]
  puts "Final ECO $label: [llength $found] clock pins over [format %.3f $limit] ns at typical"
  foreach entry $found {
    puts [format "  %-60s %.3f" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
  }
  return $found
}

extract before
set violators [report_clock_slews "before repair" $slew_limit]

# ----------------------------------------------------------------------------
# Antenna nets
# ----------------------------------------------------------------------------

# check_antennas lists each net that breaks a rule with all its pins, and
# marks the failing layers of a pin with (VIOLATED).
proc antenna_violators {report} {
  check_antennas -report_file $report
  set found {}
  set net   ""
  set pin   ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} {
        close $stream
        utl::error FLW 981 "antenna report line not understood: $line"
      }
      lappend found [list $net $pin]
    }
  }
  close $stream
  return [lsort -unique $found]
}

set antennas [antenna_violators $::env(REPORTS_DIR)/final_eco_antenna_before.rpt]
puts "Final ECO before repair: [llength $antennas] antenna pins"
foreach entry $antennas {
  puts "  [join $entry { at }]"
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers

# Started in a new session on a routed block, the detailed router rewrote
# all 33 trunk nets, which carry a non-default rule, and left seven of
# them open (run HR42). With the rule taken off those nets while it works,
# it left them closed (run HR43). The rule is put back before the
# database is written.
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
puts "Final ECO: [llength $ruled] nets without their non-default rule while routing"

global_route -start_incremental

set touched {}
set added   {}

# The antenna report writes pin names with escaped brackets, as the
# database keeps them
proc db_iterm {name} {
  set split [string last / $name]
  set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "no pin $name"
  }
  return $iterm
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# A leaf net that reaches far-apart flip-flops has one driver for all its
# wire (HR41: one sg13g2_buf_8 and 1,100 um to four pins). Its sinks are
# grouped by distance, and the group nearest the driver stays on it. Each
# other group gets a copy of the driver beside the driver, on the same
# input net, which drives the long wire to a second copy beside the group,
# in the group's fence if it has one. One copy alone fell short either way.
# Beside the driver it drove 565 um of wire and its pin still read 207 ps
# (run HR47). Beside the group it put that wire on the leaf's input net,
# whose other branches then arrived 0.21 ns later and missed setup by
# 0.107 ns (run HR48).
proc sink_groups {sinks distance} {
  set groups {}
  foreach sink $sinks {
    lassign [location $sink] x y
    set joined {}
    set kept   {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [location $member] mx my
        if {abs($mx - $x) + abs($my - $y) <= $distance} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend kept $group
      }
    }
    set groups [concat $kept [list [concat $joined [list $sink]]]]
  }
  return $groups
}

# A buffer of the leaf driver's master on a new clock net, placed at x y,
# joined to a fence and its net to a non-default rule where given
proc clock_buffer {model input name net_name x y fence rule} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$model getMaster] $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  if {$rule ne "NULL"} {
    $output setNonDefaultRule $rule
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$fence ne "NULL"} {
    $fence addInst $buffer
  }
  return [list $buffer $output]
}

# The long wire of each pair takes the trunk's rule, double width and
# spacing. Without it, the wire ran beside net16815 for most of its length
# and brought that net's driver to 303.2 fF against its 300 fF (run HR49).
set trunk_rule [$block findNonDefaultRule $::env(DMS_TRUNK_NDR)]
if {$trunk_rule eq "NULL"} {
  utl::error FLW 988 "no non-default rule $::env(DMS_TRUNK_NDR) in the layout"
}

set clones 0
set clone_pairs {}
set leaf_nets {}
foreach entry $violators {
  set net [[sta::sta_to_db_pin [lindex $entry 0]] getNet]
  if {[$net getName] ni $leaf_nets} {
    lappend leaf_nets [$net getName]
  }
}
set distance [expr {round($::env(DMS_FINAL_ECO_GROUP_DISTANCE) * $dbu)}]
foreach name $leaf_nets {
  set net    [$block findNet $name]
  set driver ""
  set sinks  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [$block findInst [[$driver getInst] getName]] eq "NULL"} {
    utl::warn FLW 983 "clock net $name has no driving cell; left alone"
    continue
  }
  set cell  [$driver getInst]
  set input ""
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  lassign [location $driver] dx dy
  set groups {}
  foreach group [sink_groups $sinks $distance] {
    set nearest 1e12
    foreach member $group {
      lassign [location $member] x y
      set nearest [expr {min($nearest, abs($x - $dx) + abs($y - $dy))}]
    }
    lappend groups [list $nearest $group]
  }
  set groups [lsort -real -index 0 $groups]
  puts "Final ECO clock net $name: [llength $sinks] sinks in [llength $groups] groups"
  if {[llength $groups] < 2} {
    utl::warn FLW 984 "clock net $name has its sinks in one group; left alone"
    continue
  }
  lappend touched $net [$input getNet]
  foreach entry [lrange $groups 1 end] {
    set members [lindex $entry 1]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex [location $sink] 0}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex [location $sink] 1}]] / double([llength $members]))}]
    set fences [lsort -unique [lmap sink $members {[$sink getInst] getGroup}]]
    set fence  [expr {[llength $fences] == 1 ? [lindex $fences 0] : "NULL"}]

    incr clones
    lassign [clock_buffer $cell [$input getNet] final_eco_clock_driver_$clones \
               final_eco_clock_$clones {*}[$cell getLocation] NULL $trunk_rule] copy long
    lassign [clock_buffer $cell $long final_eco_group_driver_$clones \
               final_eco_group_clock_$clones $x $y $fence NULL] repeater short
    foreach sink $members {
      $sink disconnect
      $sink connect $short
    }
    lappend touched $long $short
    lappend added $copy $repeater
    lappend clone_pairs [list $copy $driver] [list $repeater [lindex $members 0]]
    puts [format "  %s and %s drive %d sinks, the nearest %.0f um from the leaf's driver" \
            [$copy getName] [$repeater getName] [llength $members] [expr {[lindex $entry 0] / double($dbu)}]]
  }
}

# The router's repair legalizes its diodes outside the fence of the gate's
# cell. In HR41 it put seven sg13g2_antennanp 23 to 45 um from a scan
# input in the fence of u_buffer_b2, and the pin still read 389.7 against
# 200 on Metal3. Each failing pin gets a diode in its own cell's fence,
# legalized next to it.
set ::diode_master [[ord::get_db] findMaster $::env(DMS_FINAL_ECO_DIODE)]
if {$::diode_master eq "NULL"} {
  utl::error FLW 985 "no master $::env(DMS_FINAL_ECO_DIODE)"
}
set ::diode_pin ""
foreach mterm [$::diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set ::diode_pin [$mterm getName]
  }
}
set ::diodes 0

proc place_diodes {antennas} {
  set block [ord::get_db_block]
  set placed {}
  foreach entry $antennas {
    lassign $entry name pin
    set gate [db_iterm $pin]
    set net  [$block findNet $name]
    if {$net eq "NULL" || [$gate getNet] ne $net} {
      utl::error FLW 986 "antenna pin $pin is not on net $name"
    }
    incr ::diodes
    set diode [odb::dbInst_create $block $::diode_master final_eco_diode_$::diodes]
    [$diode findITerm $::diode_pin] connect $net
    lassign [location $gate] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    if {[[$gate getInst] getGroup] ne "NULL"} {
      [[$gate getInst] getGroup] addInst $diode
    }
    lappend placed [list $diode $gate]
  }
  return $placed
}

set diode_pairs [place_diodes $antennas]
foreach entry $antennas {
  lappend touched [$block findNet [lindex $entry 0]]
}
foreach pair $diode_pairs {
  lappend added [lindex $pair 0]
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# Every cell but the new ones is locked while they are legalized
proc legalize {added} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

proc report_moves {pairs} {
  foreach pair $pairs {
    lassign $pair inst iterm
    lassign [$inst getLocation] x y
    lassign [location $iterm] px py
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "  %s placed %.1f um from %s" [$inst getName] \
            [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}] [[$iterm getInst] getName]]
  }
}

set all_args {}
append_env_var all_args dbProcessNode -db_process_node 1
append_env_var all_args OR_SEED -or_seed 1
append_env_var all_args OR_K -or_k 1
append_env_var all_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var all_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var all_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var all_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var all_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend all_args -verbose 1 -output_drc $::env(REPORTS_DIR)/final_eco_drc.rpt

# The touched nets lose their wires and are routed again whole
proc route_nets {nets} {
  set names {}
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names [$net getName]
  }
  puts "Final ECO routes [llength $names] nets: $names"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/final_eco_congestion.rpt
  detailed_route {*}$::all_args
}

legalize $added
puts "Final ECO: [expr {2 * $clones}] clock buffers and $::diodes diodes added"
report_moves [concat $clone_pairs $diode_pairs]
route_nets $touched

# A diode that still leaves its pin over the rule is followed by another in
# the next round
for {set round 1} {$round <= $::env(DMS_FINAL_ECO_ROUNDS)} {incr round} {
  set antennas [antenna_violators $::env(REPORTS_DIR)/final_eco_antenna_$round.rpt]
  puts "Final ECO antenna round $round: [llength $antennas] antenna pins"
  if {![llength $antennas]} break
  global_route -start_incremental
  set pairs [place_diodes $antennas]
  legalize [lmap pair $pairs {lindex $pair 0}]
  report_moves $pairs
  route_nets [lmap entry $antennas {$block findNet [lindex $entry 0]}]
}

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

foreach entry $ruled {
  [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract after
set left [report_clock_slews "after repair" $::env(DMS_FINAL_ECO_CLOCK_SLEW)]
set antennas [antenna_violators $::env(REPORTS_DIR)/final_eco_antenna_after.rpt]
puts "Final ECO after repair: [llength $antennas] antenna pins"
if {[llength $left] || [llength $antennas]} {
  utl::warn FLW 987 "the final ECO leaves [llength $left] clock pins over the slew limit and [llength $antennas] antenna pins"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

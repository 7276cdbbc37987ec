# ============================================================================
# clock_tree.tcl
# Clock trunks and taps ahead of the tree builder
# ============================================================================

# The tree builder is given only the tap nets, the gated nets and the
# register clock tap. Given the clock ports, it would buffer the trunks
# again.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_left + $core_right) / 2}]

# ============================================================================
# Floorplan
# ============================================================================

# SRAM columns
set spans [dict create west {} east {}]
set inner [dict create west $core_left east $core_right]
set outer [dict create west $core_right east $core_left]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set x0   [expr {[$box xMin] / double($dbu)}]
  set x1   [expr {[$box xMax] / double($dbu)}]
  set side [expr {$x0 < $core_middle ? "west" : "east"}]
  dict lappend spans $side [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$side eq "west"} {
    dict set inner west [expr {max([dict get $inner west], $x1)}]
    dict set outer west [expr {min([dict get $outer west], $x0)}]
  } else {
    dict set inner east [expr {min([dict get $inner east], $x0)}]
    dict set outer east [expr {max([dict get $outer east], $x1)}]
  }
}

# Channel centre lines, bottom to top
set rows {}
foreach side {west east} {
  set floor $core_bottom
  foreach span [lsort -real -index 0 [dict get $spans $side]] {
    lassign $span bottom top
    if {$bottom - $floor > 1.0} {
      lappend rows [format %.3f [expr {($floor + $bottom) / 2}]]
    }
    set floor $top
  }
}
set rows [lsort -real -unique $rows]
if {[llength $rows] != 3} {
  utl::error FLW 941 "the SRAM columns give channel rows at $rows, not three shared rows"
}
lassign $rows bottom_y middle_y top_y

set spine_x     [expr {([dict get $inner west] + [dict get $inner east]) / 2}]
set spine_width [expr {[dict get $inner east] - [dict get $inner west]}]

# ============================================================================
# Clock gates
# ============================================================================

# The tree builder moves every clock gate to the middle of its registers.
# Moving it there first lets the gate find its junction on the trunk. The
# span of its registers decides which gate is served first.
set gate_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(DMS_CLOCK_GATE)} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  dict set gate_spans [$inst getName] [expr {$x1 - $x0 + $y1 - $y0}]
}

# ============================================================================
# Trunk cells
# ============================================================================

create_ndr -name $::env(DMS_TRUNK_NDR) \
  -width   {Metal4 *2 Metal5 *2} \
  -spacing {Metal4 *2 Metal5 *2}

set ::clock_trunk_nets {}
set ::clock_junctions  {}
set ::clock_taps       {}

proc place_clock_cell {master name input x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  return $output
}

proc place_trunk_cell {name input x y} {
  set net [place_clock_cell $::env(DMS_TRUNK_BUFFER) $name $input $x $y]
  assign_ndr -ndr $::env(DMS_TRUNK_NDR) -net [$net getName]
  lappend ::clock_trunk_nets $net
  return $net
}

# A straight run of buffers at most the trunk pitch apart. Each of them is
# a junction where taps and clock gates may hang, unless the run only feeds
# the runs after it. The flow clones every clock inverter for each of its
# loads ahead of the tree builder, so the trunk uses none.
proc lay_run {prefix input x0 y0 x1 y1 {feed 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / $::env(DMS_TRUNK_PITCH) - 1e-6)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set input [place_trunk_cell ${prefix}_$index $input $x $y]
    if {!$feed} {
      lappend ::clock_junctions [list $input $x $y]
    }
  }
  return $input
}

proc port_net {clock} {
  set port [[ord::get_db_block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  return [$port getNet]
}

proc port_x {clock} {
  set box [[[ord::get_db_block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc detach_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      $iterm disconnect
    }
  }
  return $sinks
}

proc nearest {places x y {fanout 0}} {
  set best ""
  set best_distance 1e12
  foreach place $places {
    lassign $place net place_x place_y
    if {$fanout && [llength [$net getITerms]] > $fanout} continue
    set distance [expr {abs($x - $place_x) + abs($y - $place_y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

proc sink_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ============================================================================
# Core clock trunk
# ============================================================================

set core_sinks [detach_sinks [port_net clk]]
set root [place_trunk_cell clock_trunk_root [port_net clk] [port_x clk] [expr {$core_bottom + 2}]]

# Feed along the south channel and up the spine to the middle row
set foot   [lay_run clock_trunk_south $root [port_x clk] $bottom_y $spine_x $bottom_y 1]
set middle [lay_run clock_trunk_feed $foot $spine_x $bottom_y $spine_x $middle_y 1]
lappend ::clock_junctions [list $middle $spine_x $middle_y]

# The spine branches up and down alike from the middle row, so that the top
# and bottom arms start at the same delay, and every path of the trunk is
# made of the same wire and cells. The downward run lies one lane east of
# the feed.
set down_x [expr {$spine_x + $::env(DMS_TRUNK_LANE)}]
set top    [lay_run clock_trunk_up $middle $spine_x $middle_y $spine_x $top_y]
set bottom [lay_run clock_trunk_down $middle $down_x $middle_y $down_x $bottom_y]
lay_run clock_trunk_crown $top $spine_x $top_y $spine_x [expr {($top_y + $core_top) / 2}]

# Arms to the outer end of every channel
set starts [dict create bottom [list $bottom $down_x] middle [list $middle $spine_x] top [list $top $spine_x]]
foreach side {west east} {
  set far [expr {[dict get $outer $side] + ($side eq "west" ? 1 : -1) * $::env(DMS_TRUNK_PITCH) / 2}]
  foreach row {bottom middle top} y $rows {
    lassign [dict get $starts $row] net x
    lay_run clock_trunk_${side}_$row $net $x $y $far $y
  }
}

# ============================================================================
# Core clock taps
# ============================================================================

# A tap beside every junction, and one on each side of the spine
set index 0
foreach junction $::clock_junctions {
  lassign $junction net x y
  incr index
  if {$x > [dict get $inner west] && $x < [dict get $inner east]} {
    set places [list [list west [expr {$spine_x - $spine_width / 4}]] [list east [expr {$spine_x + $spine_width / 4}]]]
  } else {
    set places [list [list "" $x]]
  }
  foreach place $places {
    lassign $place suffix tap_x
    set name [string trimright clock_tap_${index}_$suffix _]
    lappend ::clock_taps [list [place_clock_cell $::env(DMS_TAP_BUFFER) $name $net $tap_x $y] $tap_x $y]
  }
}

# Registers on the taps
set gates {}
set srams {}
set loads [dict create]
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(DMS_CLOCK_GATE)} {
    lappend gates [list $iterm [dict get $gate_spans [$inst getName]]]
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
    continue
  }
  set net [lindex [nearest $::clock_taps {*}[sink_location $iterm]] 0]
  $iterm connect $net
  dict incr loads [$net getName]
}

# Empty taps
set tap_nets {}
foreach tap $::clock_taps {
  set net [lindex $tap 0]
  if {[dict exists $loads [$net getName]]} {
    lappend tap_nets [$net getName]
    continue
  }
  odb::dbInst_destroy [[$net getFirstOutput] getInst]
  odb::dbNet_destroy $net
}

# Clock gates hang on the nearest junction with room, so that their trees
# start as early as their place allows. The gates with the widest trees come
# first, as they need the earliest clock.
foreach gate [lsort -real -decreasing -index 1 $gates] {
  set iterm    [lindex $gate 0]
  set junction [nearest $::clock_junctions {*}[sink_location $iterm] $::env(DMS_TRUNK_FANOUT)]
  $iterm connect [lindex $junction 0]
}

# The SRAMs hang on the nearest junction with room, ahead of the tap trees,
# so that the balance can clock them a little before the registers.
foreach iterm $srams {
  set junction [nearest $::clock_junctions {*}[sink_location $iterm] $::env(DMS_TRUNK_FANOUT)]
  $iterm connect [lindex $junction 0]
}

# Trunk cells left without a load
set pruned 1
while {$pruned} {
  set pruned 0
  set kept {}
  foreach net $::clock_trunk_nets {
    if {[llength [$net getITerms]] > 1} {
      lappend kept $net
      continue
    }
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    set pruned 1
  }
  set ::clock_trunk_nets $kept
}

puts [format "Core trunk: %d cells, %d taps, %d clock gates, %d SRAMs, spine at x %.1f um" \
        [llength $::clock_trunk_nets] [llength $tap_nets] [llength $gates] [llength $srams] $spine_x]

# ============================================================================
# Register clock trunk
# ============================================================================

# axil_clk takes the same way as clk to the bottom arms, along the south
# channel and up the spine to the middle row and back, in lanes beside the
# core trunk. Built of the same cells and wire, its delay follows that of
# clk at both corners however fast the routed wires turn out.
set lane     $::env(DMS_TRUNK_LANE)
set lane_y   [expr {$bottom_y - $lane}]
set up_x     [expr {$spine_x - $lane}]
set return_x [expr {$spine_x - 2 * $lane}]

set register_sinks [detach_sinks [port_net axil_clk]]
set net [place_trunk_cell register_trunk_root [port_net axil_clk] [port_x axil_clk] [expr {$core_bottom + 2}]]
set net [lay_run register_trunk_south $net [port_x axil_clk] $lane_y $up_x $lane_y 1]
set net [lay_run register_trunk_up $net $up_x $lane_y $up_x $middle_y 1]
set net [lay_run register_trunk_down $net $return_x $middle_y $return_x $lane_y 1]
set register_tap [place_clock_cell $::env(DMS_TAP_BUFFER) register_tap $net $return_x $lane_y]
foreach iterm $register_sinks {
  $iterm connect $register_tap
}

puts [format "Register trunk: %d sinks on %s" [llength $register_sinks] [$register_tap getName]]

# ============================================================================
# Tree builder
# ============================================================================

# Trunks and the upper levels of the trees on the two top layers
set_routing_layers -clock $::env(DMS_TRUNK_LAYERS)

set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DMS_CLOCK_GATE)} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) \
  [list -clk_nets [concat $tap_nets $gated_nets [list [$register_tap getName]]]]]

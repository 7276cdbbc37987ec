# ============================================================================
# scan_enable_tree.tcl
# Scan enable built as a placed tree of bounded depth
# ============================================================================

# The revision's resize hook: ties are shared first, as in the base.
source [file join [file dirname [info script]] tie_share.tcl]

# Left to repair_design, the enable became a string of fanout buffers up to
# 69 deep. Here every buffer behind the port is taken out and the sinks are
# grouped by location, eight to a driver, level by level up to a root beside
# the port. repair_design then only adds repeaters on the long upper nets.

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set fanout $::env(DMS_SCAN_ENABLE_FANOUT)
set levels $::env(DMS_SCAN_ENABLE_BUFFERS)

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 951 "no scan_en port net"
}

# ----------------------------------------------------------------------------
# Sinks behind the existing buffers
# ----------------------------------------------------------------------------

set sinks    {}
set removed  {}
set pending  [list [$port getNet]]
set nets     {}
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend removed $inst
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      utl::error FLW 952 "inverter [$inst getName] behind scan_en"
    } else {
      lappend sinks $iterm
    }
  }
}

foreach inst $removed {
  odb::dbInst_destroy $inst
}
set root_net [lindex $nets 0]
foreach net [lrange $nets 1 end] {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
puts "Scan enable: [llength $sinks] sinks, [llength $removed] buffers removed"

# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

# Each member is {object x y}. The set is cut in two across its longer side,
# the counts kept in proportion to the groups each half will hold, until a
# part has no more members than the fanout.
proc split_groups {members fanout} {
  set count [llength $members]
  if {$count <= $fanout} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first  [expr {round($count * double($groups / 2) / $groups)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
                 [split_groups [lrange $sorted $first end] $fanout]]
}

proc centre {members} {
  set x 0
  set y 0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Fence of an instance, or an empty name outside every fence
proc fence_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return ""
  }
  return [$group getName]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Sinks are grouped within their own fence, so that a leaf driver can join
# the fence of its flip-flops.
set members [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend members [fence_of $inst] [list $iterm $x $y]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set level 0
set report {}
while {1} {
  set total 0
  dict for {fence part} $members {
    incr total [llength $part]
  }
  if {$total <= $fanout} break
  incr level
  set master_name [lindex $levels [expr {min($level, [llength $levels]) - 1}]]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 953 "no master $master_name"
  }

  # A net named as its driver made sign-off's parasitics check lose the
  # net in the SPEF name map (run R29), so each net takes a suffix.
  set next [dict create]
  set count 0
  dict for {fence part} $members {
    foreach group [split_groups $part $fanout] {
      set name "scan_enable_l${level}_$count"
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      set net    [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      foreach member $group {
        [lindex $member 0] connect $net
      }
      lassign [centre $group] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$fence ne ""} {
        [$block findGroup $fence] addInst $buffer
      }
      set input [$buffer findITerm A]
      dict lappend next [expr {$level == 1 ? $fence : ""}] [list $input $x $y]
    }
  }
  lappend report [list $level $master_name $count]
  set members $next
}

# The port drives the last few drivers directly
dict for {fence part} $members {
  foreach member $part {
    [lindex $member 0] connect $root_net
  }
}

foreach line $report {
  lassign $line level master_name count
  puts [format "Scan enable level %d: %5d x %s" $level $count $master_name]
}
puts "Scan enable: $level levels of buffers from the port"

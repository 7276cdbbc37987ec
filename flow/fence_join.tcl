# ============================================================================
# fence_join.tcl
# New buffers join the fence of the line buffer they serve
# ============================================================================

# Buffers and delay cells added after placement join no group, so those in
# front of an SRAM's pins or at the fenced registers were legalized outside
# the fences, in the channels (run R16: 478 hold cells on A_DIN, and the
# channels gained 0.11 to 0.14 at the tree while the fences stayed at 0.47).
# A cell with one input and one output whose every load lies in one fence,
# on that fence's SRAM or on a cell that has already joined, and that lies
# within the given distance (um) of the fence, joins the fence's group
# ahead of the next legalization. Chains join from the load end, one cell a
# pass.

proc fence_group {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return $group
  }
  if {[[$inst getMaster] isBlock] && [regexp {^(u_buffer_[bw][0-9])[./]} [$inst getName] -> owner]} {
    set group [[ord::get_db_block] findGroup group_$owner]
    if {$group ne "NULL"} {
      return $group
    }
  }
  return ""
}

# A repeater string towards a fence would otherwise be drawn into it whole,
# leaving the long wire unbuffered, so only cells near the fence join.
proc fence_distance {inst group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  lassign [$inst getLocation] x y
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {hypot($dx, $dy) / $dbu}]
}

proc join_fence_groups {distance} {
  set block  [ord::get_db_block]
  set joined 0
  for {set pass 1} {$pass <= 12} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] ni {PLACED}} continue
      set inputs  {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          lappend outputs $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
      set net [[lindex $outputs 0] getNet]
      if {[llength [$net getBTerms]]} continue
      set owner ""
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set group [fence_group [$iterm getInst]]
        if {$group eq "" || ($owner ne "" && $group ne $owner)} {
          set owner ""
          break
        }
        set owner $group
      }
      if {$owner eq "" || [fence_distance $inst $owner] > $distance} continue
      $owner addInst $inst
      incr added
    }
    incr joined $added
    if {!$added} break
  }
  puts "Fence groups joined by $joined cells"
  return $joined
}

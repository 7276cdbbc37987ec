# ============================================================================
# tie_share.tcl
# Tie cells shared by neighbouring loads after placement
# ============================================================================

# Every kit flip-flop has a reset pin, so each register without a reset gets
# its own tie cell at the floorplan, over 6,000 of them. Once the cells are
# placed, ties of one kind within a square (60 um unless the flow sets
# DMS_TIE_SQUARE) share one cell, up to the kit's fanout limit of 8. Squares
# of 30 um left 1,893 ties, most of them with spare fanout (run R08). Ties
# that drive a port are left alone.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set square     [expr {[info exists ::env(DMS_TIE_SQUARE)] ? $::env(DMS_TIE_SQUARE) : 60}]
set bucket     [expr {$square * $dbu}]
set fanout     8
set tie_cells  $::env(DMS_TIE_CELLS)

set before 0
set after  0
foreach tie_master $tie_cells {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    incr before
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set location [$inst getLocation]
    dict lappend groups "[expr {[lindex $location 0] / $bucket}] [expr {[lindex $location 1] / $bucket}]" [list $inst $net]
  }

  dict for {key members} $groups {
    set keeper ""
    set loads  0
    foreach member $members {
      lassign $member inst net
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend sinks $iterm
        }
      }
      if {$keeper eq "" || $loads + [llength $sinks] > $fanout} {
        set keeper $net
        set loads  [llength $sinks]
        continue
      }
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $keeper
      }
      incr loads [llength $sinks]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_cells} {
    incr after
  }
}
puts "Tie cells shared: $before before, $after after"

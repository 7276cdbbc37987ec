# ============================================================================
# regions.tcl
# Line buffer logic fenced at its own SRAM's pins
# ============================================================================

# Each line buffer's cells (pack, unpack, address and capture registers) get
# a fence along the pin edge of its SRAM, inside the channel that the pins
# face. The fence is as deep as the cells need at the target density, and at
# most the half of a channel that two buffers share, or the whole of a
# channel with one buffer.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set halo       $::env(DMS_HALO_PIN_EDGE)
set density    $::env(DMS_REGION_DENSITY)
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Cells and macro of each line buffer
# ----------------------------------------------------------------------------

# A revision can leave out of a fence's area the cells that the resize hook
# shares (the ties), add the share that the tree stage will add, and fit the
# fence's width to that area, so that it ends near its target density after
# the tree instead of a row deeper.
set skipped [expr {[info exists ::env(DMS_REGION_SKIP)] ? $::env(DMS_REGION_SKIP) : ""}]
set growth  [expr {[info exists ::env(DMS_REGION_GROWTH)] ? $::env(DMS_REGION_GROWTH) : 0.0}]
set fitted  [expr {[info exists ::env(DMS_REGION_FIT)] ? $::env(DMS_REGION_FIT) : 0}]

set owner_macro [dict create]
set owner_cells [dict create]
set owner_area  [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_buffer_[bw][0-9])[./]} [$inst getName] -> owner]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set owner_macro $owner $inst
    continue
  }
  dict lappend owner_cells $owner $inst
  if {[$master getName] in $skipped} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[dict exists $owner_area $owner]} {
    set area [expr {$area + [dict get $owner_area $owner]}]
  }
  dict set owner_area $owner $area
}

# Macro spans per column, for the depth of each channel
set column_spans [dict create]
dict for {owner macro} $owner_macro {
  set box [$macro getBBox]
  dict lappend column_spans [$box xMin] [list [$box yMin] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

puts [format "%-14s %8s %8s %10s %10s %8s" owner cells depth area_um2 fence_um2 density]

dict for {owner macro} $owner_macro {
  if {![dict exists $owner_cells $owner]} continue
  set box   [$macro getBBox]
  set x0    [$box xMin]
  set x1    [$box xMax]
  set width [expr {($x1 - $x0) / double($dbu)}]

  # The channel that the pin edge faces, bounded by the next macro or the core
  set facing_up [expr {[$macro getOrient] eq "MX"}]
  set wall      [expr {$facing_up ? [$box yMax] : [$box yMin]}]
  set far       [expr {$facing_up ? [$core yMax] : [$core yMin]}]
  set shared    0
  foreach span [dict get $column_spans $x0] {
    lassign $span low high
    if {$facing_up && $low >= $wall && $low < $far} {
      set far    $low
      set shared 1
    }
    if {!$facing_up && $high <= $wall && $high > $far} {
      set far    $high
      set shared 1
    }
  }

  # Usable rows of the channel: inside the halos and on the row grid. A
  # shared channel is split between its two owners.
  set core_y    [expr {[$core yMin] / double($dbu)}]
  set near_edge [expr {$wall / double($dbu) + ($facing_up ? $halo : -$halo)}]
  set far_edge  [expr {$far / double($dbu) + ($shared ? ($facing_up ? -$halo : $halo) : 0)}]
  set low_edge  [expr {min($near_edge, $far_edge)}]
  set high_edge [expr {max($near_edge, $far_edge)}]
  set low_row   [expr {int(ceil(($low_edge - $core_y) / $row_height - 1e-6))}]
  set high_row  [expr {int(floor(($high_edge - $core_y) / $row_height + 1e-6))}]
  set rows      [expr {$high_row - $low_row}]
  if {$shared} {
    set rows [expr {$rows / 2}]
  }

  set area  [expr {[dict get $owner_area $owner] * (1.0 + $growth)}]
  set depth [expr {min(int(ceil($area / ($density * $width) / $row_height)), $rows)}]
  if {$facing_up} {
    set y0 [expr {$core_y + $low_row * $row_height}]
    set y1 [expr {$y0 + $depth * $row_height}]
  } else {
    set y1 [expr {$core_y + $high_row * $row_height}]
    set y0 [expr {$y1 - $depth * $row_height}]
  }
  set depth [expr {$depth * $row_height}]

  # A fitted fence keeps the middle of the pin edge
  if {$fitted && $depth > 0} {
    set trim [expr {max(0.0, $width - $area / ($density * $depth)) / 2.0}]
    set x0   [expr {$x0 + round($trim * $dbu)}]
    set x1   [expr {$x1 - round($trim * $dbu)}]
  }

  # Fence edges on the site grid, so that no cell at an edge sticks out
  set fence_x0 [expr {[$core xMin] + int(ceil(($x0 - [$core xMin]) / double($site_width))) * $site_width}]
  set fence_x1 [expr {[$core xMin] + int(floor(($x1 - [$core xMin]) / double($site_width))) * $site_width}]
  set width    [expr {($fence_x1 - $fence_x0) / double($dbu)}]

  set region [odb::dbRegion_create $block "fence_$owner"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $fence_x0 [expr {round($y0 * $dbu)}] $fence_x1 [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region "group_$owner"]
  foreach inst [dict get $owner_cells $owner] {
    $group addInst $inst
  }

  set fence_area [expr {$width * $depth}]
  puts [format "%-14s %8d %8.2f %10.1f %10.1f %8.3f" $owner [llength [dict get $owner_cells $owner]] \
          $depth $area $fence_area [expr {$area / $fence_area}]]
}

# ============================================================================
# floorplan.tcl
# Outline derived from cell area and macro columns
# ============================================================================

# Sourced before initialize_floorplan. It sets DIE_AREA and CORE_AREA from
# the synthesized netlist, so the outline follows the RTL at every run.

# Dead logic goes first, so that the area below is what gets placed
eliminate_dead_logic

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set utilization    $::env(DMS_UTILIZATION)
set aspect         $::env(DMS_ASPECT)
set ring_margin    $::env(DMS_RING_MARGIN)
set halo_spine     $::env(DMS_HALO_SPINE)
set halo_pin_edge  $::env(DMS_HALO_PIN_EDGE)
set min_channel    $::env(DMS_MIN_CHANNEL)

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# ABC's buffers are removed right after this step, so they are left out.
# Every flip-flop is counted at the area of its scan twin.
set flop_master [$db findMaster $::env(DMS_FLOP)]
set scan_master [$db findMaster $::env(DMS_SCAN_FLOP)]
set scan_extra  [expr {([$scan_master getWidth] * [$scan_master getHeight]
                        - [$flop_master getWidth] * [$flop_master getHeight]) / double($dbu * $dbu)}]

set cell_area    0.0
set buffer_area  0.0
set buffer_count 0
set flop_count   0
set macros      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
    incr buffer_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] eq $::env(DMS_FLOP)} {
    incr flop_count
  }
}
set scan_area [expr {$flop_count * $scan_extra}]
set std_area  [expr {$cell_area + $scan_area}]

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

if {[llength $macros] != 10} {
  utl::error FLW 901 "expected 10 line buffer SRAMs, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth]  / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Each column of five macros blocks its width plus the spine halo, and five
# macro heights plus one halo at each of the five pin edges.
set column_block [expr {($macro_width + $halo_spine) * 5 * ($macro_height + $halo_pin_edge)}]
set macro_area   [expr {10 * $macro_width * $macro_height}]
set halo_area    [expr {2 * $column_block - $macro_area}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Core inset by the ring, on the site grid
set margin_x [expr {ceil($ring_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($ring_margin / $row_height) * $row_height}]

set free_area [expr {$std_area / $utilization}]
set core_area [expr {$free_area + $macro_area + $halo_area}]

# Die height H from (aspect * H - 2 mx) * (H - 2 my) = core area
set a $aspect
set b [expr {-(2 * $margin_x + 2 * $aspect * $margin_y)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

set core_rows   [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set core_sites  [expr {int(round(($aspect * $die_height - 2 * $margin_x) / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]

# The outline is fixed at RTL freeze. A later netlist keeps that die, and the
# utilization printed below then shows how full it is.
set derived_die [format "%.2f x %.2f" $die_width $die_height]
if {[info exists ::env(DMS_DIE_SIZE)] && $::env(DMS_DIE_SIZE) ne ""} {
  lassign $::env(DMS_DIE_SIZE) die_width die_height
  set core_width  [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  puts "Outline fixed at $die_width x $die_height um (derived: $derived_die um)"
}

set channel [expr {($core_height - 5 * $macro_height - 5 * $halo_pin_edge) / 3}]
set spine   [expr {$core_width - 2 * ($macro_width + $halo_spine)}]
set free    [expr {$core_width * $core_height - $macro_area - $halo_area}]

puts "Floorplan derivation"
puts [format "  cell area without buffers     %12.1f um2 (%d buffers of %.1f um2 left out)" $cell_area $buffer_count $buffer_area]
puts [format "  scan area, %5d flip-flops    %12.1f um2 (+%.4f um2 each)" $flop_count $scan_area $scan_extra]
puts [format "  standard-cell area            %12.1f um2" $std_area]
puts [format "  free area at %.0f%%             %12.1f um2" [expr {100 * $utilization}] $free_area]
puts [format "  macro area, 10 x %.2f x %.2f %10.1f um2" $macro_width $macro_height $macro_area]
puts [format "  halo area                     %12.1f um2" $halo_area]
puts [format "  core area needed              %12.1f um2" $core_area]
puts [format "  die                           %8.2f x %8.2f um (%.4f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  core                          %8.2f x %8.2f um at (%.2f, %.2f)" $core_width $core_height $margin_x $margin_y]
puts [format "  channel height                %8.2f um (three a column)" $channel]
puts [format "  spine width                   %8.2f um" $spine]
puts [format "  utilization                   %8.4f" [expr {$std_area / $free}]]

if {$channel < $min_channel} {
  utl::error FLW 902 [format "channel height %.2f um is under %.1f um" $channel $min_channel]
}
if {$spine <= 0} {
  utl::error FLW 903 [format "no room for the spine: %.2f um" $spine]
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

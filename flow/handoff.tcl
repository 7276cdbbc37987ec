# ============================================================================
# handoff.tcl
# Abstract, netlist, pin order and parasitics of the routed block
# ============================================================================

read_db $::env(HANDOFF_ODB)

set block [ord::get_db_block]
set view  $::env(HANDOFF_VIEW)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Each layer that the block uses is blocked over the whole block, because
# the default abstract leaves gaps between the bloated shapes through which
# the chip could route. The edge pins lie under the blockage and are still
# reached from outside the block.
write_abstract_lef -bloat_occupied_layers $view.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no signal pin and are left out. Antenna
# diodes stay in, because the SPEF connects them to their nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $view.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

# Edges run S, E, N, W, and the pins of an edge by rising x or y
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set box   [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    set place [list 0 $x S]
  } elseif {[$box xMax] == [$die xMax]} {
    set place [list 1 $y E]
  } elseif {[$box yMax] == [$die yMax]} {
    set place [list 2 $x N]
  } elseif {[$box xMin] == [$die xMin]} {
    set place [list 3 $y W]
  } else {
    utl::error FLW 961 "pin $name is not on an edge of the die"
  }
  lappend pins [list {*}$place $name [string tolower [$bterm getIoType]] $layer $x $y]
}

set out [open $view.pins w]
puts $out [format "# %-4s %-20s %-9s %-9s %10s %10s" edge port direction layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
  puts $out [format "  %-4s %-20s %-9s %-9s %10.3f %10.3f" {*}[lrange $pin 2 end]]
}
close $out

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# adjust_rc scales the extracted R and C, and each call counts from the
# nominal values. Applied before extraction it scales only R, so the block
# is extracted once with the nominal rules and its capacitance scaled per
# corner by HANDOFF_C_SCALE.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

set scale $::env(HANDOFF_C_SCALE)
foreach corner {typ slow fast} factor [list 1.0 [expr {1.0 + $scale}] [expr {1.0 - $scale}]] {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef ${view}_$corner.spef
}

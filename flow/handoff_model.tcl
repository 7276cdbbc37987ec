# ============================================================================
# handoff_model.tcl
# Liberty timing model of the block at one corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
set libs   $::env(HANDOFF_[string toupper $corner]_LIBS)

# Functional models are named by corner alone, shift models by mode and corner
set view_name [expr {$::env(HANDOFF_MODE) eq "func" ? $corner : "$::env(HANDOFF_MODE)_$corner"}]

# One corner per session. With several corners loaded, the fast model takes
# the slow clock-to-output delays and hides hold misses at the top level.
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef ${view}_$corner.spef

# The mode's constraints on the built tree, without driving cells
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set model $::env(HANDOFF_WORK)/model_$view_name.lib
write_timing_model -library_name rgbw_demosaic_$view_name -cell_name rgbw_demosaic $model

# ----------------------------------------------------------------------------
# Operating conditions and supply pins
# ----------------------------------------------------------------------------

# The model carries only the nominal values of its first library. The
# operating conditions of that library are added, and the supply pins,
# written as plain inputs, become pg_pins.
set in [open [lindex $libs 0]]
set cells [read $in]
close $in
if {![regexp {operating_conditions\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^\}]*\}} $cells conditions name]} {
  utl::error FLW 971 "no operating conditions in [lindex $libs 0]"
}
regexp {\svoltage\s*:\s*([-0-9.]+)} $conditions -> voltage

set in [open $model]
set text [read $in]
close $in

set header "  $conditions\n  default_operating_conditions : $name;\n"
foreach bterm [[ord::get_db_block] getBTerms] {
  set supply [$bterm getName]
  switch [$bterm getSigType] {
    POWER   { set type primary_power;  set level $voltage }
    GROUND  { set type primary_ground; set level 0.0 }
    default { continue }
  }
  append header "  voltage_map ($supply, $level);\n"
  set pin [string first "pin(\"$supply\") \{" $text]
  set end [string first "\}" $text $pin]
  if {$pin < 0 || $end < 0} {
    utl::error FLW 972 "supply pin $supply is missing from the model"
  }
  set text [string replace $text $pin $end \
              "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"]
}

if {![regexp -indices {\n\s*nom_voltage[^\n]*\n} $text span]} {
  utl::error FLW 973 "no nom_voltage in the model"
}
set at [lindex $span 1]
set out [open ${view}_$view_name.lib w]
puts -nonewline $out "[string range $text 0 $at]$header[string range $text [expr {$at + 1}] end]"
close $out

# ============================================================================
# base_pins.tcl
# Revision pins at the base's places
# ============================================================================

# Sourced before place_pins in a revision. The revision drops into the
# base's place on the chip, so every pin takes the layer and location that
# the base's pin placement wrote, and place_pins then finds none left.

if {![file exists $::env(DMS_BASE_PINS)]} {
  utl::error FLW 932 "the base's pin placement $::env(DMS_BASE_PINS) is missing"
}
source $::env(DMS_BASE_PINS)

set block    [ord::get_db_block]
set unplaced {}
foreach pin [$block getBTerms] {
  if {[$pin getSigType] in {POWER GROUND}} continue
  if {[$pin getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$pin getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 933 "[llength $unplaced] pins have no place in the base: [lrange $unplaced 0 9]"
}
puts "Pins placed as in the base: [llength [$block getBTerms]] terminals"

# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode, resolved on the routed block
# ============================================================================

set view $::env(HANDOFF_VIEW)

define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner ${view}_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival
# on the built tree. The written file names that register, so it needs
# none of the sign-off procedures that the mode's SDC sources.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp ${view}_$::env(HANDOFF_MODE).sdc

# ============================================================================
# frozen_start.tcl
# Base layout as the revision's frozen start
# ============================================================================

# Sign-off reads the start under the revision's top name and stops on the
# base's own name (Module rgbw_demosaic_hr not found). The start is
# therefore the base's final layout written as DEF, with only the design
# name changed.
read_db $::env(FROZEN_ODB)

set base_top [[ord::get_db_block] getName]
set def      $::env(FROZEN_DEF)
write_def $def.tmp

set in   [open $def.tmp]
set text [read $in]
close $in
if {[regsub -line "^DESIGN $base_top ;$" $text "DESIGN $::env(FROZEN_TOP) ;" text] != 1} {
  utl::error FLW 981 "no single DESIGN $base_top line in $def.tmp"
}

set out [open $def w]
puts -nonewline $out $text
close $out
file delete $def.tmp

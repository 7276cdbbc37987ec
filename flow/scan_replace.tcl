# ============================================================================
# scan_replace.tcl
# Scan flip-flops swapped in before the power grid
# ============================================================================

# scan_replace crashes on this kit once the power grid exists, so the swap
# runs right after the floorplan. Only the scan twin of the flow's flip-flop
# is left usable, so every register becomes one.
set scan_flop  $::env(DMS_SCAN_FLOP)
set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set_dont_use [lsearch -all -inline -not -exact $scan_cells $scan_flop]
scan_replace

set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no scan_en net"
}

# Scan enable to every flip-flop; scan data is chained after placement
set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_flop} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[string match sg13g2_*df* $master]} {
    lappend other_flops "[$inst getName] ($master)"
  }
}
if {[llength $other_flops]} {
  utl::error FLW 922 "flip-flops without a scan twin: [join [lrange $other_flops 0 9] {, }]"
}
puts "Scan flip-flops: $scan_flops, enable on scan_en"

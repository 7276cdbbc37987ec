# ============================================================================
# rc_correlate.tcl
# Wire RC estimates against sign-off extraction
# ============================================================================

# Runs on a routed database in a session of its own and never writes it.
# The sign-off SPEF and the Liberty files must be of the same corner.

set out_dir $::env(DMS_RC_OUT)
file mkdir $out_dir

foreach lib $::env(DMS_RC_LIBS) {
  read_liberty $lib
}
read_db $::env(DMS_RC_DB)
set ::clock_tree_built 1
read_sdc $::env(DMS_RC_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set route_layers {Metal2 Metal3 Metal4 Metal5}
set cut_layers   {Via1 Via2 Via3 Via4}
set length_bins  {20 100 300 1000}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Routed length per layer (um) and via count per cut layer of one net
proc routed_geometry {net} {
  set geometry [dict create]
  set decoder $::wire_decoder
  $decoder begin [$net getWire]
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr geometry [[$decoder getLayer] getName] $run
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set cut [[[$decoder getTechVia] getBottomLayer] getUpperLayer]
      dict incr geometry [$cut getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set cut [[[$decoder getVia] getBottomLayer] getUpperLayer]
      dict incr geometry [$cut getName]
    }
  }
  return $geometry
}

# Total capacitance (pF) and summed resistance (ohm) of every net in a SPEF
proc spef_totals {path} {
  set totals [dict create]
  set names  [dict create]
  set cap_scale 1.0
  set res_scale 1.0
  set section {}
  set channel [open $path]
  fconfigure $channel -buffersize 4194304
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    switch -glob -- $line {
      {\*C_UNIT *} {
        lassign $line key value unit
        set cap_scale [expr {$value * [dict get {PF 1.0 FF 1e-3 NF 1e3} [string toupper $unit]]}]
      }
      {\*R_UNIT *} {
        lassign $line key value unit
        set res_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
      }
      {\*NAME_MAP} { set section map }
      {\*PORTS}    { set section {} }
      {\*D_NET *} {
        regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name cap
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        set net [regsub -all {\\(.)} $name {\1}]
        set net_cap [expr {$cap * $cap_scale}]
        set net_res 0.0
        set section net
      }
      {\*RES} { set section res }
      {\*CAP} { set section net }
      {\*END} {
        dict set totals $net [list $net_cap $net_res]
        set section {}
      }
      default {
        if {$section eq "map"} {
          if {[regexp {^(\*\d+)\s+(\S+)} $line -> key name]} {
            dict set names $key $name
          }
        } elseif {$section eq "res" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
          set net_res [expr {$net_res + $value * $res_scale}]
        }
      }
    }
  }
  close $channel
  return $totals
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

proc length_bin {length} {
  set lower 0
  foreach upper $::length_bins {
    if {$length < $upper} {
      return [format "%d-%d" $lower $upper]
    }
    set lower $upper
  }
  return ">$lower"
}

# Least squares by the normal equations, for a handful of unknowns
proc least_squares {rows targets} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    set b($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      set b($i) [expr {$b($i) + [lindex $row $i] * $target}]
      for {set j 0} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    if {abs($a($k,$k)) < 1e-30} {
      error "least_squares: column $k is empty"
    }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
      }
      set b($i) [expr {$b($i) - $factor * $b($k)}]
    }
  }
  set solution [lrepeat $size 0.0]
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $b($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $a($i,$j) * [lindex $solution $j]}]
    }
    lset solution $i [expr {$sum / $a($i,$i)}]
  }
  return $solution
}

proc report_timing_state {label} {
  with_output_to_variable setup { report_worst_slack -max -digits 3 }
  with_output_to_variable tns   { report_tns -digits 3 }
  regexp {worst slack\s+(?:max\s+)?(-?[\d.]+)} $setup -> worst
  regexp {tns\s+(?:max\s+)?(-?[\d.]+)} $tns -> total
  if {![info exists worst] || ![info exists total]} {
    error "timing report of $label not parsed: $setup $tns"
  }
  puts "RC timing $label: [string trim $setup] | [string trim $tns]"
  lappend ::timing_rows [list $label $worst $total]
}

# Ratio statistics of one estimate against extraction, by group
proc report_ratios {label estimate} {
  global nets extracted
  set groups [dict create]
  foreach name [dict keys $nets] {
    if {![dict exists $estimate $name]} continue
    lassign [dict get $estimate $name] est_cap est_res
    lassign [dict get $extracted $name] ext_cap ext_res
    if {$est_cap <= 0 || $est_res <= 0} continue
    set info [dict get $nets $name]
    set class [dict get $info class]
    foreach key [list "$class all" "$class [dict get $info layer]" "$class [length_bin [dict get $info length]]"] {
      dict lappend groups $key [list [expr {$ext_cap / $est_cap}] [expr {$ext_res / $est_res}] \
                                     $ext_cap $est_cap $ext_res $est_res]
    }
  }
  puts "RC ratios $label (extracted / estimate)"
  puts [format "  %-22s %6s  %6s %6s %6s %6s  %6s %6s %6s %6s" group nets \
          C_p10 C_med C_p90 C_sum R_p10 R_med R_p90 R_sum]
  foreach key [lsort [dict keys $groups]] {
    set samples [dict get $groups $key]
    set cap_ratios [lmap s $samples { lindex $s 0 }]
    set res_ratios [lmap s $samples { lindex $s 1 }]
    lassign {0 0 0 0} ext_cap est_cap ext_res est_res
    foreach s $samples {
      set ext_cap [expr {$ext_cap + [lindex $s 2]}]
      set est_cap [expr {$est_cap + [lindex $s 3]}]
      set ext_res [expr {$ext_res + [lindex $s 4]}]
      set est_res [expr {$est_res + [lindex $s 5]}]
    }
    puts [format "  %-22s %6d  %6.2f %6.2f %6.2f %6.2f  %6.2f %6.2f %6.2f %6.2f" $key [llength $samples] \
            [quantile $cap_ratios 0.1] [quantile $cap_ratios 0.5] [quantile $cap_ratios 0.9] \
            [expr {$ext_cap / $est_cap}] \
            [quantile $res_ratios 0.1] [quantile $res_ratios 0.5] [quantile $res_ratios 0.9] \
            [expr {$ext_res / $est_res}]]
  }
}

# ----------------------------------------------------------------------------
# Routed geometry
# ----------------------------------------------------------------------------

# The database keeps the escapes of bus names (coef_a\[0\]), so nets are
# keyed by the unescaped name on both sides.
set wire_decoder [odb::dbWireDecoder]
set nets [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  set geometry [routed_geometry $net]
  set length 0.0
  set layer  none
  set longest 0
  foreach name $route_layers {
    set run [expr {[dict exists $geometry $name] ? [dict get $geometry $name] : 0}]
    set length [expr {$length + double($run) / $dbu}]
    if {$run > $longest} {
      set longest $run
      set layer $name
    }
  }
  if {$length <= 0} continue
  dict set nets [regsub -all {\\(.)} [$net getName] {\1}] [dict create class [string tolower $type] layer $layer \
                                  length $length geometry $geometry]
}
puts "RC routed nets: [dict size $nets]"

set extracted [spef_totals $::env(DMS_RC_SPEF)]
foreach name [dict keys $nets] {
  if {![dict exists $extracted $name]} {
    dict unset nets $name
  }
}
puts "RC nets with extraction: [dict size $nets]"
if {[dict size $nets] == 0} {
  error "no routed net was found in $::env(DMS_RC_SPEF)"
}

# ----------------------------------------------------------------------------
# Flow estimate
# ----------------------------------------------------------------------------

set timing_rows {}
source $::env(DMS_RC_PLATFORM)

estimate_parasitics -placement -spef_file $out_dir/placement_platform.spef
report_timing_state "placement, platform RC"
set placement_platform [spef_totals $out_dir/placement_platform.spef]
report_ratios "placement, platform RC" $placement_platform

# The guides hold the global route that the detailed router followed.
if {[info exists ::env(DMS_RC_GUIDES)] && $::env(DMS_RC_GUIDES) ne ""} {
  read_guides $::env(DMS_RC_GUIDES)
  estimate_parasitics -global_routing -spef_file $out_dir/global_platform.spef
  report_timing_state "global route, platform RC"
  report_ratios "global route, platform RC" [spef_totals $out_dir/global_platform.spef]
}

# ----------------------------------------------------------------------------
# Per-unit values
# ----------------------------------------------------------------------------

# Extraction per routed um, by dominant layer
puts "RC extraction per routed um, by dominant layer"
puts [format "  %-14s %6s %10s %12s %12s" group nets length_um C_pF_per_um R_ohm_per_um]
set sums [dict create]
dict for {name info} $nets {
  lassign [dict get $extracted $name] ext_cap ext_res
  set key "[dict get $info class] [dict get $info layer]"
  dict incr sums "$key nets"
  foreach {field value} [list length [dict get $info length] cap $ext_cap res $ext_res] {
    dict set sums "$key $field" [expr {([dict exists $sums "$key $field"] ? [dict get $sums "$key $field"] : 0.0) + $value}]
  }
}
foreach key [lsort -unique [lmap k [dict keys $sums] { lrange $k 0 1 }]] {
  set length [dict get $sums "$key length"]
  puts [format "  %-14s %6d %10.0f %12.4e %12.4f" $key [dict get $sums "$key nets"] $length \
          [expr {[dict get $sums "$key cap"] / $length}] [expr {[dict get $sums "$key res"] / $length}]]
}

# Layer fit on signal nets over 20 um. Capacitance follows the routed length
# of each layer, resistance the length and the cut count of each via layer.
set cap_rows {}
set cap_targets {}
set res_rows {}
set res_targets {}
dict for {name info} $nets {
  if {[dict get $info class] ne "signal" || [dict get $info length] < 20} continue
  set geometry [dict get $info geometry]
  set lengths [lmap layer $route_layers {
    expr {[dict exists $geometry $layer] ? double([dict get $geometry $layer]) / $dbu : 0.0}
  }]
  set cuts [lmap layer $cut_layers {
    expr {[dict exists $geometry $layer] ? double([dict get $geometry $layer]) : 0.0}
  }]
  lassign [dict get $extracted $name] ext_cap ext_res
  lappend cap_rows $lengths
  lappend cap_targets $ext_cap
  lappend res_rows [concat $lengths $cuts]
  lappend res_targets $ext_res
}
set layer_cap [least_squares $cap_rows $cap_targets]
set layer_res [least_squares $res_rows $res_targets]
puts "RC layer fit over [llength $cap_rows] signal nets"
foreach layer $route_layers cap $layer_cap res [lrange $layer_res 0 3] {
  puts [format "  %-8s C %.4e pF/um  R %.4f ohm/um" $layer $cap $res]
}
foreach layer $cut_layers res [lrange $layer_res 4 end] {
  puts [format "  %-8s R %.2f ohm/cut" $layer $res]
}

# Wire fit for the placement estimate, as summed ratios that scale the
# platform's per-um values. Capacitance is fitted on nets over 20 um and
# resistance on nets over 100 um, because the via resistance of short nets
# is not in the estimate and does not move their delay.
foreach class {signal clock} {
  lassign {0 0 0 0} ext_cap est_cap ext_res est_res
  dict for {name info} $nets {
    if {[dict get $info class] ne $class || ![dict exists $placement_platform $name]} continue
    lassign [dict get $extracted $name] cap res
    lassign [dict get $placement_platform $name] estimate_cap estimate_res
    if {$estimate_cap <= 0 || $estimate_res <= 0} continue
    set length [dict get $info length]
    if {$length >= 20} {
      set ext_cap [expr {$ext_cap + $cap}]
      set est_cap [expr {$est_cap + $estimate_cap}]
    }
    if {$length >= 100} {
      set ext_res [expr {$ext_res + $res}]
      set est_res [expr {$est_res + $estimate_res}]
    }
  }
  if {$est_cap <= 0 || $est_res <= 0} {
    error "no $class net is long enough for the wire fit"
  }
  puts [format "RC wire fit %-6s C x %.3f  R x %.3f" $class [expr {$ext_cap / $est_cap}] [expr {$ext_res / $est_res}]]
}

set channel [open $out_dir/nets.tsv w]
puts $channel [join {net class layer length_um ext_c_pf ext_r_ohm est_c_pf est_r_ohm} \t]
dict for {name info} $nets {
  set estimate [expr {[dict exists $placement_platform $name] ? [dict get $placement_platform $name] : {0 0}}]
  puts $channel [join [concat [list $name [dict get $info class] [dict get $info layer] \
                                 [format %.2f [dict get $info length]]] \
                         [dict get $extracted $name] $estimate] \t]
}
close $channel

# ----------------------------------------------------------------------------
# Proposed estimate
# ----------------------------------------------------------------------------

if {[info exists ::env(DMS_RC_PROPOSED)] && $::env(DMS_RC_PROPOSED) ne ""} {
  source $::env(DMS_RC_PROPOSED)
  estimate_parasitics -placement -spef_file $out_dir/placement_proposed.spef
  report_timing_state "placement, proposed RC"
  report_ratios "placement, proposed RC" [spef_totals $out_dir/placement_proposed.spef]
  if {[info exists ::env(DMS_RC_GUIDES)] && $::env(DMS_RC_GUIDES) ne ""} {
    estimate_parasitics -global_routing -spef_file $out_dir/global_proposed.spef
    report_timing_state "global route, proposed RC"
    report_ratios "global route, proposed RC" [spef_totals $out_dir/global_proposed.spef]
  }
}

# ----------------------------------------------------------------------------
# Sign-off extraction
# ----------------------------------------------------------------------------

read_spef $::env(DMS_RC_SPEF)
report_timing_state "sign-off SPEF"

puts "RC timing summary"
puts [format "  %-28s %10s %12s" parasitics WNS_ns TNS_ns]
foreach row $timing_rows {
  puts [format "  %-28s %10.3f %12.3f" {*}$row]
}

# ============================================================================
# scan_stitch.tcl
# Eight scan chains stitched by placed location
# ============================================================================

# execute_dft_plan mixes clocks in one chain and adds no lockup latch, so the
# chains are built here. Chains 0 to 6 hold the clk flip-flops in seven
# strips from west to east, chain 7 the axil_clk flip-flops. Each chain runs
# north along the west half of its strip and back south along the east half,
# so that it starts and ends near the scan pins on the south edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains    7
set register_chain 7
set band           [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# ----------------------------------------------------------------------------
# Clock domain of each flip-flop
# ----------------------------------------------------------------------------

# Follows a clock pin back through clock gates, buffers and inverters to the
# input port that feeds it.
proc clock_port {net} {
  global clock_port_of
  set seen {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_port_of($name)]} {
      set port $clock_port_of($name)
      break
    }
    lappend seen $name
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} break
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  foreach name $seen {
    set clock_port_of($name) $port
  }
  return $port
}

set flops [dict create clk {} axil_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(DMS_SCAN_FLOP)} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    utl::error FLW 941 "[$inst getName] is clocked from '$port', not clk or axil_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Bands of two rows, alternating direction, north on the west half and south
# on the east half.
proc serpentine {members band} {
  set sorted [lsort -integer -index 1 $members]
  set half   [expr {[llength $sorted] / 2}]
  set order  {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {north south} {
    set rows [dict create]
    foreach member $part {
      dict lappend rows [expr {int([lindex $member 2] / $band)}] $member
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach member $row {
        lappend order [lindex $member 0]
      }
    }
  }
  return $order
}

# clk flip-flops in strips of equal count from west to east
set chains [dict create]
set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [serpentine [lrange $core_flops $first $last] $band]
}
dict set chains $register_chain [serpentine [dict get $flops axil_clk] $band]

# A synchronizer's first stage must not drive a scan output, so it moves one
# place up its chain.
dict for {chain order} $chains {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match "*_reset?*stage1*" [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
  }
  dict set chains $chain $order
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL. The tie, or the output buffer behind it, is
# found from the port and its input moved to the chain's last Q.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set sink  [$block findBTerm $port]
  set tied  [$sink getNet]
  while {$tied ne "NULL"} {
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set sink [$driver findITerm A]
    set tied [$sink getNet]
  }
  $sink disconnect
  $sink connect $net
  if {$tied eq "NULL"} return
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %12s  %s" chain clock length wire_um "first ... last"]
dict for {chain order} $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net_$chain"]
    $bterm connect $net
  }
  set wire 0
  set previous ""
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    if {$previous ne ""} {
      set a [$previous getBBox]
      set b [$inst getBBox]
      incr wire [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
    }
    set net      [output_net $inst]
    set previous $inst
  }
  drive_port "scan_out\[$chain\]" $net
  set clock [expr {$chain == $register_chain ? "axil_clk" : "clk"}]
  puts $report [format "%-6d %-9s %7d %12.1f  %s ... %s" $chain $clock [llength $order] \
                  [expr {$wire / double($dbu)}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The flow buffers ports at the floorplan, when the scan ports still drive
# nothing, so each scan port that now meets a flip-flop directly gets its own
# buffer beside the port.
set db          [ord::get_db]
set core        [$block getCoreArea]
set port_buffer [$db findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]

  # Buffered only where a buffer is the one cell on the port's net. The last
  # flip-flop of a chain can also drive a functional output's buffer.
  set iterms [$net getITerms]
  if {[llength $iterms] == 1
      && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue

  set label [string map {[ _ ] ""} $name]
  set buffer [odb::dbInst_create $block $port_buffer "${label}_port_buffer"]
  set inner  [odb::dbNet_create $block "${label}_port_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
                      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  puts "Port buffer added on $name"
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} $chains {
  foreach inst $order {
    puts $chain_file "$chain [$inst getName]"
  }
}
close $chain_file

puts "Scan chains stitched:"
puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]

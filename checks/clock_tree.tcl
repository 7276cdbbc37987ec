# ============================================================================
# clock_tree.tcl
# Clock insertion delay, skew, offset and slew on the layout
# ============================================================================

# Run as 'openroad -no_init -exit checks/clock_tree.tcl'. The first session
# reads the settings below and starts one openroad session for each corner
# and mode, because with several corners loaded OpenSTA mixes the latency of
# the generated clock across them.

set project [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set variant   [setting FLOW_VARIANT base]
set results   [setting RESULTS $project/build/flow/results/ihp-sg13g2/rgbw_demosaic/$variant]
set odb       [setting CLOCK_ODB $results/6_final.odb]
set spef_dir  [setting CLOCK_SPEF_DIR ""]
set sdc_dir   [setting CLOCK_SDC_DIR $project/constraints]
set work      [setting CLOCK_WORK $project/build/checks/clock_tree]
set kit       [setting PDK_ROOT ""]/ihp-sg13g2/libs.ref
set set_rc    [setting FLOW_HOME ""]/platforms/ihp-sg13g2/setRC.tcl

# The axil_clk tree is delayed to the mean arrival of the clk tree. Half the
# skew limit is accepted between the two means.
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set skew_limit      [setting CLOCK_SKEW_LIMIT 0.6]
set offset_limit    [setting CLOCK_OFFSET_LIMIT 0.3]

set clocks  {clk axil_clk}
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
}

# ============================================================================
# Session of one corner and mode
# ============================================================================

if {[info exists ::env(CLOCK_SESSION)]} {
  lassign [split $::env(CLOCK_SESSION) :] corner mode
  lassign [dict get $corners $corner] cell_view sram_view

  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib
  read_db $odb
  if {[file exists $set_rc]} {
    source $set_rc
  }

  # Constraints before parasitics, so that the SDC's loads are timed
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]

  set spef ""
  if {$spef_dir ne ""} {
    set spef [lindex [glob -nocomplain -directory $spef_dir ${corner}*.spef] 0]
  }
  if {$spef ne ""} {
    read_spef $spef
    puts "PARASITICS [file tail $spef]"
  } elseif {[file exists $set_rc]} {
    estimate_parasitics -placement
    puts "PARASITICS estimated"
  } else {
    puts "ERROR no SPEF for $corner and no $set_rc"
    exit 1
  }

  # Derates are left out, so that the figures are the tree's own
  unset_timing_derate

  # --------------------------------------------------------------------------
  # Insertion delay at register and macro clock pins
  # --------------------------------------------------------------------------

  if {$mode eq "func"} {
    set table [open $work/insertion_$corner.tsv w]
    puts $table "clock\tpin\tinsertion_ns"
    set reached 0
    foreach clock $clocks {
      set arrivals {}
      foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
          puts "ERROR no arrival at [get_full_name $pin]"
          exit 1
        }
        lappend arrivals $arrival
        puts $table "$clock\t[get_full_name $pin]\t[format %.4f $arrival]"
      }
      set count [llength $arrivals]
      incr reached $count
      if {$count == 0} {
        puts "CLOCK $clock 0 0 0 0"
        continue
      }
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      puts [format "CLOCK %s %d %.4f %.4f %.4f" $clock $count \
              [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {$sum / $count}]]
    }
    close $table
    puts "REGISTERS [llength [all_registers -clock_pins]] $reached"
  }

  # --------------------------------------------------------------------------
  # Slew on the clock network
  # --------------------------------------------------------------------------

  # Clock path limits as the timer holds them, from its own copy of the SDC
  write_sdc -no_timestamp $work/effective_${corner}_$mode.sdc
  set limits [dict create]
  set sdc [open $work/effective_${corner}_$mode.sdc]
  foreach line [split [read $sdc] "\n"] {
    if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} continue
    if {[string first -clock_path $arguments] < 0} continue
    if {![regexp {([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $arguments -> value names]} {
      puts "ERROR set_max_transition not understood: $line"
      exit 1
    }
    set edges {rise fall}
    if {[string first -rise $arguments] >= 0} {
      set edges rise
    } elseif {[string first -fall $arguments] >= 0} {
      set edges fall
    }
    foreach name $names {
      foreach edge $edges {
        dict set limits $name $edge $value
      }
    }
  }
  close $sdc
  puts "LIMITS [dict size $limits]"

  if {[dict size $limits]} {
    set block [ord::get_db_block]
    foreach clock [dict keys $limits] {
      set source [lindex [get_property [get_clocks $clock] sources] 0]
      set port_net [[$block findBTerm [get_full_name $source]] getNet]
      set pending [list [get_nets [$port_net getName]]]
      set seen [dict create]
      set pins {}
      set other 0
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net] {
          lappend pins $pin
          if {[get_property $pin direction] ne "input"} continue
          set cell [get_cells -of_objects $pin]
          set master [get_property $cell ref_name]
          if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
              || [string match sg13g2_dlygate* $master] || [string match sg13g2_*lgcp_* $master]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              set next [get_nets -quiet -of_objects $output]
              if {$next ne "" && $next ne "NULL"} {
                lappend pending $next
              }
            }
          } elseif {![get_property $pin is_register_clock]} {
            incr other
          }
        }
      }
      set worst 0.0
      set worst_pin none
      set over 0
      foreach pin $pins {
        foreach edge {rise fall} {
          if {![dict exists $limits $clock $edge]} continue
          set slew [get_property $pin slew_max_$edge]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
          if {$slew > [dict get $limits $clock $edge]} {
            incr over
          }
        }
      }
      set limit [tcl::mathfunc::min {*}[dict values [dict get $limits $clock]]]
      puts [format "SLEW %s %d %.4f %s %.4f %d %d" $clock [llength $pins] $worst $worst_pin $limit $over $other]
    }
  }
  puts "SESSION DONE"
  exit 0
}

# ============================================================================
# Driver
# ============================================================================

proc verdict {passed detail} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] clock_tree $detail"
  exit [expr {!$passed}]
}

# A crash of the driver itself is a failure too
if {[catch {
  if {![file exists $odb]} {
    verdict 0 "layout $odb is missing"
  }
  if {![file isdirectory $kit]} {
    verdict 0 "PDK_ROOT does not point at the kit's Liberty"
  }
  if {$spef_dir eq "" && ![file exists $set_rc]} {
    verdict 0 "no SPEF folder given and FLOW_HOME does not point at setRC.tcl"
  }
  file mkdir $work

  foreach mode {func shift} {
    if {![file exists $sdc_dir/$mode.sdc]} {
      verdict 0 "$sdc_dir/$mode.sdc is missing"
    }
  }

  # ----------------------------------------------------------------------------
  # Sessions
  # ----------------------------------------------------------------------------

  # The slow session of a mode reports whether its SDC sets clock path slew
  # limits, and only then is that mode read at the other corners.
  set sessions {slow:func fast:func slow:shift}
  set figures    [dict create]
  set parasitics [dict create]
  set slews      {}
  for {set index 0} {$index < [llength $sessions]} {incr index} {
    set session [lindex $sessions $index]
    set log $work/[string map {: _} $session].log
    set ::env(CLOCK_SESSION) $session
    set ::env(CLOCK_ODB)     $odb
    set ::env(CLOCK_WORK)    $work
    if {[catch {exec timeout 1800 openroad -no_init -no_splash -exit [info script] >$log 2>@1} message]} {
      verdict 0 "session $session failed ([lindex [split $message \n] 0]), see $log"
    }
    set text [open $log]
    set lines [split [read $text] "\n"]
    close $text
    if {[lsearch -exact $lines "SESSION DONE"] < 0} {
      verdict 0 "session $session did not finish, see $log"
    }
    lassign [split $session :] corner mode
    foreach line $lines {
      if {![regexp {^(CLOCK|REGISTERS|LIMITS|SLEW|PARASITICS) (.*)$} $line -> key rest]} continue
      set fields [regexp -all -inline {\S+} $rest]
      switch -- $key {
        CLOCK {
          lassign $fields clock count latest earliest mean
          dict set figures $corner $clock [list $count $latest $earliest $mean]
        }
        REGISTERS {
          lassign $fields all reached
          if {$all != $reached} {
            set missed [expr {$all - $reached}]
            verdict 0 "$missed of $all register clock pins at $corner are reached by neither clk nor axil_clk"
          }
        }
        LIMITS {
          if {[lindex $fields 0] > 0} {
            foreach other {slow fast typ} {
              if {"$other:$mode" ni $sessions} {
                lappend sessions $other:$mode
              }
            }
          }
        }
        SLEW {
          lassign $fields clock pins worst worst_pin limit over other
          lappend slews [list $corner $mode $clock $pins $worst $worst_pin $limit $over $other]
        }
        PARASITICS {
          dict set parasitics $corner $rest
        }
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Limits
  # ----------------------------------------------------------------------------

  set problems {}
  set summary {}
  foreach corner {slow fast} {
    foreach clock $clocks {
      if {![dict exists $figures $corner $clock]} {
        verdict 0 "no figures for $clock at $corner, see $work"
      }
      lassign [dict get $figures $corner $clock] count latest earliest mean
      if {$count == 0} {
        lappend problems "$clock reaches no register at $corner"
        continue
      }
      set skew [expr {$latest - $earliest}]
      if {$latest > $insertion_limit} {
        lappend problems [format "%s insertion %.3f ns over %.2f at %s" $clock $latest $insertion_limit $corner]
      }
      if {$skew > $skew_limit} {
        lappend problems [format "%s skew %.3f ns over %.2f at %s" $clock $skew $skew_limit $corner]
      }
      lappend summary [format "%s %s %d pins insertion %.3f-%.3f mean %.3f skew %.3f" \
                         $corner $clock $count $earliest $latest $mean $skew]
    }
    set offset [expr {[lindex [dict get $figures $corner axil_clk] 3] - [lindex [dict get $figures $corner clk] 3]}]
    if {abs($offset) > $offset_limit} {
      lappend problems [format "axil_clk mean %+.3f ns from clk at %s, limit %.2f" $offset $corner $offset_limit]
    }
    lappend summary [format "%s offset %+.3f" $corner $offset]
  }
  foreach entry $slews {
    lassign $entry corner mode clock pins worst worst_pin limit over other
    if {$over} {
      lappend problems [format "%d clock pin slews over %.3f ns on %s in %s at %s, worst %.3f at %s" \
                          $over $limit $clock $mode $corner $worst $worst_pin]
    }
    lappend summary [format "slew %s %s %s %.3f/%.3f over %d pins" $corner $mode $clock $worst $limit $pins]
    if {$other} {
      lappend summary "$other $clock pins past the tree not followed"
    }
  }
  if {![llength $slews]} {
    lappend summary "no clock path slew limit in the SDC"
  }

  dict for {corner source} $parasitics {
    lappend summary "$corner parasitics $source"
  }
  set detail "[join $summary {, }]; [file tail $odb]"
  if {[llength $problems]} {
    verdict 0 "[join $problems {; }]; $detail"
  }
  verdict 1 $detail
} message]} {
  verdict 0 "crashed: [lindex [split $message \n] 0]"
}

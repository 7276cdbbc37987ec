# ============================================================================
# scan_enable_report.tcl
# Depth and insertion delay of the scan enable
# ============================================================================

# One corner per session, on the routed layout with sign-off's parasitics.
# The enable is timed from an ideal clock with no input delay, so that the
# arrival at each pin is the delay from the port.

set corner $::env(SCAN_ENABLE_CORNER)
foreach lib $::env(SCAN_ENABLE_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_ENABLE_ODB)
read_spef $::env(SCAN_ENABLE_SPEF)

create_clock -name clk -period 40.0 [get_ports clk]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Buffers in series from the port to each sink, and the sinks' kinds
set depth   0
set buffers 0
set sinks   {}
set kinds   [dict create]
set pending [list [list [get_nets scan_en] 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master]} {
      incr buffers
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend pending [list [get_nets -of_objects $output] [expr {$level + 1}]]
      continue
    }
    lappend sinks $pin
    set depth [expr {max($depth, $level)}]
    dict incr kinds "$master/[get_property $pin lib_pin_name]"
  }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Latest rising or falling arrival at each pin, and the earliest. The
# report below also brings the arrivals up to date.
report_checks -from [get_ports scan_en] -path_delay min_max -format end

set latest   -1.0
set earliest 1e9
foreach pin $sinks {
  set name   [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set late   [sta::vertex_worst_arrival_path $vertex max]
  set early  [sta::vertex_worst_arrival_path $vertex min]
  if {$late eq "NULL" || $early eq "NULL"} {
    utl::error FLW 961 "no arrival at $name"
  }
  set late  [sta::time_sta_ui [$late arrival]]
  set early [sta::time_sta_ui [$early arrival]]
  if {$late > $latest} {
    set latest     $late
    set latest_pin $name
  }
  if {$early < $earliest} {
    set earliest     $early
    set earliest_pin $name
  }
}

set out [open $::env(SCAN_ENABLE_REPORT) w]
puts $out [format "corner            %s" $corner]
puts $out [format "sinks             %d" [llength $sinks]]
dict for {kind count} $kinds {
  puts $out [format "  %-20s %d" $kind $count]
}
puts $out [format "buffers           %d" $buffers]
puts $out [format "depth             %d buffers in series at most" $depth]
puts $out [format "latest arrival    %.3f ns at %s" $latest $latest_pin]
puts $out [format "earliest arrival  %.3f ns at %s" $earliest $earliest_pin]
close $out
puts [exec cat $::env(SCAN_ENABLE_REPORT)]

# ============================================================================
# post_cts.tcl
# Clock tree balance, then constraints and repair
# ============================================================================

# The tree builder balances each net it is given on its own. The trunk
# branches, the gated trees and the SRAM pins are balanced here against the
# latest register of clk, by delay cells ahead of every branch that arrives
# early, from the root down. axil_clk is then delayed at its root to the
# mean arrival of clk.

set ::clock_tree_built 1
read_sdc $::env(DMS_FLOW_SDC)
estimate_parasitics -placement

# Latencies are balanced without derates, as the clock report counts them
unset_timing_derate

# After legalization the root buffer of a gated tree can sit a few hundred um
# from its clock gate, and the gate is too weak for that wire. Each gate goes
# beside the root buffer of its own tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(DMS_CLOCK_GATE)} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  }
}
detailed_placement
estimate_parasitics -placement

# Some leaf nets of the gated trees reach across the die to registers placed
# far apart, with a clock slew over 150 ps. They are buffered first.
repair_clock_nets -max_wire_length $::env(DMS_CLOCK_WIRE)

# The tree builder can root a tree in a buffer with 32 loads, over the
# fanout limit of 8. Its loads are split from west to east among new buffers.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {[llength $loads] <= $::env(DMS_TRUNK_FANOUT)} continue
  set placed {}
  foreach pin $loads {
    lappend placed [list $pin {*}[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]]
  }
  set placed [lsort -integer -index 1 $placed]
  set groups [expr {int(ceil([llength $placed] / double($::env(DMS_TRUNK_FANOUT))))}]
  set size   [expr {int(ceil([llength $placed] / double($groups)))}]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / [$block getDbUnitsPerMicron]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / [$block getDbUnitsPerMicron]}]
    incr splits
    insert_buffer -buffer_cell $::env(DMS_TAP_BUFFER) -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name clock_split_$splits -net_name clock_split_$splits
  }
}
puts "Clock fanout splits: $splits"
estimate_parasitics -placement

# ============================================================================
# Tree walk
# ============================================================================

proc clock_root_net {clock} {
  set port [[ord::get_db_block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  return [get_nets [[$port getNet] getName]]
}

proc is_buffer {pin} {
  return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]
}

# A branch is a net of the clock network, listed from the root down. Its
# driver is a buffer, an inverter or a clock gate, and its sinks are the
# register and SRAM clock pins on it.
proc clock_branches {clock} {
  set pending  [list [clock_root_net $clock]]
  set branches {}
  while {[llength $pending]} {
    set net      [lindex $pending 0]
    set pending  [lrange $pending 1 end]
    set sinks    {}
    set children {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell   [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]
          || [get_property $cell ref_name] eq $::env(DMS_CLOCK_GATE)} {
        set child [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$child ne "" && $child ne "NULL"} {
          lappend children [get_full_name $child]
          lappend pending $child
        }
      } else {
        lappend sinks $pin
      }
    }
    set input  ""
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne ""} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] \
                   -filter "direction == input && name != GATE && name != SCE"]
    }
    dict set branches [get_full_name $net] [dict create input $input sinks $sinks children $children]
  }
  return $branches
}

# ============================================================================
# Arrivals
# ============================================================================

# The tree is balanced at the slow corner, where its limits are set. The
# platform estimates every clock wire there at one resistance, while the
# nets above the leaves are routed on the trunk layers only, where a wire is
# several times faster. A long branch then gains on a short one once
# routed. Each arrival is therefore the mean of both estimates, so that the
# balance holds for either. The platform's model is left in place.
proc use_wire_model {model} {
  if {$model eq "layers"} {
    set_wire_rc -clock -layers [split $::env(DMS_TRUNK_LAYERS) -]
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -placement
}

# Latest rising arrival of the clock at a sink at the balanced corner. The
# property brings the arrivals up to date, which the path walk does not.
proc corner_arrivals {pin} {
  get_property $pin arrival_max_rise
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]
        && $corner eq $::env(DMS_BALANCE_CORNER)} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrivals
}

proc sink_arrivals {branches} {
  set arrivals [dict create]
  foreach model {layers platform} {
    use_wire_model $model
    dict for {name branch} $branches {
      foreach pin [dict get $branch sinks] {
        dict lappend arrivals $pin {*}[corner_arrivals $pin]
      }
    }
  }
  dict for {pin values} $arrivals {
    dict set arrivals $pin [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $arrivals
}

# Earliest and latest sink under every branch, leaves first
proc branch_spans {branches arrivals} {
  set spans [dict create]
  foreach name [lreverse [dict keys $branches]] {
    set earliest 1e9
    set latest   -1e9
    foreach pin [dict get $branches $name sinks] {
      set earliest [expr {min($earliest, [dict get $arrivals $pin])}]
      set latest   [expr {max($latest, [dict get $arrivals $pin])}]
    }
    foreach child [dict get $branches $name children] {
      if {[dict exists $spans $child]} {
        lassign [dict get $spans $child] low high
        set earliest [expr {min($earliest, $low)}]
        set latest   [expr {max($latest, $high)}]
      }
    }
    if {$latest > -1e9} {
      dict set spans $name [list $earliest $latest]
    }
  }
  return $spans
}

proc report_clock {clock arrivals} {
  set values [dict values $arrivals]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low    [tcl::mathfunc::min {*}$values]
  set high   [tcl::mathfunc::max {*}$values]
  puts [format "Clock %-9s %5d sinks  earliest %.3f  latest %.3f  mean %.3f  skew %.3f ns" \
          $clock [llength $values] $low $high $mean [expr {$high - $low}]]
  return $mean
}

# ============================================================================
# Delay cells
# ============================================================================

# Delay of each padding cell ahead of a clock buffer at the slow corner, on
# the high side. The next pass measures what was really added.
set ::clock_pad_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd1_1 0.26
  sg13g2_buf_2         0.15
}
set ::clock_pad_count 0

proc pad_input {pin amount {tolerance 0.0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set added 0.0
  foreach {master delay} $::clock_pad_cells {
    while {$added + $delay <= $amount + $tolerance} {
      incr ::clock_pad_count
      insert_buffer -buffer_cell $master -load_pins [list $pin] -location $location \
        -buffer_name clock_pad_$::clock_pad_count -net_name clock_pad_$::clock_pad_count
      set added [expr {$added + $delay}]
    }
  }
  return $added
}

# Every sink should arrive within the window below the target. A pass pads
# only the highest branch on each path from the root that holds a sink
# outside the window, as far as its latest sink allows, so that no delay is
# counted twice. Delay goes only ahead of buffers, as a clock gate's delay
# depends strongly on its clock slew. A register on a net that also feeds
# buffers is padded alone, to the middle of the window.
proc balance_pass {branches arrivals target window} {
  set spans   [branch_spans $branches $arrivals]
  set floor   [expr {$target - $window}]
  set padded  0
  set pending [list [lindex [dict keys $branches] 0]]
  while {[llength $pending]} {
    set name    [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![dict exists $spans $name]} continue
    lassign [dict get $spans $name] earliest latest
    if {$earliest >= $floor} continue
    set input [dict get $branches $name input]
    if {$input ne "" && [is_buffer $input] && [pad_input $input [expr {$target - $latest}]] > 0} {
      incr padded
      continue
    }
    foreach pin [dict get $branches $name sinks] {
      set arrival [dict get $arrivals $pin]
      set amount  [expr {$target - $window / 2 - $arrival}]
      if {$arrival < $floor && [pad_input $pin $amount $::env(DMS_BALANCE_TOLERANCE)] > 0} {
        incr padded
      }
    }
    lappend pending {*}[dict get $branches $name children]
  }
  return $padded
}

proc balance_clock {clock branches target} {
  for {set pass 1} {$pass <= $::env(DMS_BALANCE_PASSES)} {incr pass} {
    set padded [balance_pass $branches [sink_arrivals $branches] $target $::env(DMS_BALANCE_WINDOW)]
    puts "Balance $clock pass $pass: $padded branches padded"
    if {!$padded} break
  }
}

# ============================================================================
# Core clock
# ============================================================================

set core_branches [clock_branches clk]
set core_arrivals [sink_arrivals $core_branches]
report_clock clk $core_arrivals

balance_clock clk $core_branches [tcl::mathfunc::max {*}[dict values $core_arrivals]]
set core_mean [report_clock clk [sink_arrivals $core_branches]]

# ============================================================================
# Register clock
# ============================================================================

set register_branches [clock_branches axil_clk]
set register_arrivals [sink_arrivals $register_branches]
balance_clock axil_clk $register_branches [tcl::mathfunc::max {*}[dict values $register_arrivals]]

# Offset to the core mean, ahead of the root buffer, to the nearest step
set register_root ""
dict for {name branch} $register_branches {
  set input [dict get $branch input]
  if {$input ne "" && [is_buffer $input]} {
    set register_root $input
    break
  }
}
for {set pass 1} {$pass <= $::env(DMS_BALANCE_PASSES)} {incr pass} {
  set offset [expr {$core_mean - [report_clock axil_clk [sink_arrivals $register_branches]]}]
  if {[pad_input $register_root $offset [expr {[lindex $::clock_pad_cells end] / 2}]] == 0} break
}

# The new nets between padding cells inherit the trunk rule, which only the
# trunk keeps
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [string match clock_pad_* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}
puts "Clock padding cells: $::clock_pad_count"

# ============================================================================
# Constraints and repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built and balanced. The flow SDC is therefore
# read again here, before the timing repair that the stock step was told to
# skip.
read_sdc $::env(DMS_FLOW_SDC)
estimate_parasitics -placement

# Long nets with small drivers came out of routing with about three times
# their estimated capacitance and up to 4.3 ns of slew (run R06). Before the
# last repair ahead of routing, every net is held to a wire length and to
# slew and capacitance margins that cover that factor.
repair_design -max_wire_length $::env(DMS_MAX_WIRE_LENGTH) \
  -slew_margin $::env(DMS_TREE_SLEW_MARGIN) -cap_margin $::env(DMS_TREE_CAP_MARGIN)

repair_timing_helper

# Chains of rebuffer cells are taken out, and setup is repaired again
# without new buffers.
source [file join [file dirname [info script]] buffer_chains.tcl]
if {[remove_buffer_chains 3] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
}
detailed_placement
check_placement -verbose

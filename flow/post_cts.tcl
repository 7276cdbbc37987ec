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
# Balance
# ============================================================================

# Each arrival is the mean of two wire models, as the clock wires above the
# leaves are routed on the trunk layers only.
set ::clock_wire_models   {layers platform}
set ::clock_pad_prefix    clock_pad
set ::clock_macro_advance $::env(DMS_SRAM_CLOCK_ADVANCE)
source [file join [file dirname [info script]] clock_balance.tcl]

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

# The flow's own wire values again, for the repair below
source $::env(LAYER_PARASITICS_FILE)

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

# New cells at the fences join them. Within 30 um, R16's tree stage had
# 1,793 such cells, moved at most 35 um, and every channel fell below 0.62.
source [file join [file dirname [info script]] fence_join.tcl]
join_fence_groups 30.0
detailed_placement
check_placement -verbose

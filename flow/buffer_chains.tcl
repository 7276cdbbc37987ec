# ============================================================================
# buffer_chains.tcl
# Removal of rebuffer chains left by setup repair
# ============================================================================

# Setup repair can string dozens of single-fanout rebuffer cells on one
# path and then stall on it (38 cells and 4.3 ns on a reciprocal stage after
# the tree). Chains of at least min_length such buffers are removed.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set next  [dict create]
  set prev  [dict create]
  foreach inst [$block getInsts] {
    if {![is_rebuffer $inst]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [is_rebuffer [lindex $loads 0]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set prev [[lindex $loads 0] getName] [$inst getName]
    }
  }

  set names {}
  dict for {head unused} $next {
    if {[dict exists $prev $head]} continue
    set chain [list $head]
    set name  $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }

  # remove_buffers without names strips every buffer, the clock tree too
  puts "Buffer chains: [llength $names] cells removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

proc is_rebuffer {inst} {
  expr {[string match rebuffer* [$inst getName]]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

# Setup repair in two passes

# Return the rebuffer cells that stand in runs of at least min_length buffers, each
# driving only the next.
proc rebuffer_chains {min_length} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set next $name [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set cells {}
  foreach start [dict keys $next] {
    if {[dict exists $has_previous $start]} {
      continue
    }
    set run [list $start]
    set name $start
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend run $name
    }
    if {[llength $run] >= $min_length} {
      lappend cells {*}$run
    }
  }
  return $cells
}

# Repair setup, then strip rebuffer chains and repair again without new buffers.
# repair_timing strings single-fanout rebuffer cells along side paths that later turn
# critical (34 in a row ahead of u_phase.spare[5] at placement, 40 after the clock
# tree, and in r12 sign-off read -3.47 ns at u_phase.spare[1] behind 47 sg13g2_buf_1
# left by the repair at global route). remove_buffers with no names strips every
# buffer, so it gets only a list. The parasitics are estimated from placement, or from
# the global routes with -global_routing.
proc repair_setup_in_two_passes {{parasitics -placement}} {
  estimate_parasitics $parasitics
  repair_timing_helper -setup
  set chained [rebuffer_chains 4]
  puts "repair: [llength $chained] rebuffer cells in chains of four or more removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  estimate_parasitics $parasitics
  repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
}

# Hold repair with one corner loaded
# Run it in a session that has read one corner's views alone, as flow/cts_corner.tcl
# does. There every clock, head_clk_div too, takes that corner's own latency, so no
# endpoint is left out. The count of new cells is taken from the instances.
proc repair_hold_at_one_corner {} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  repair_timing_helper -hold
  set inserted [expr {[llength [$block getInsts]] - $before}]
  puts "repair: $inserted hold buffers inserted"
  return $inserted
}

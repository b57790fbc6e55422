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

# Hold repair with the head link's reset pins left out
# With both corners loaded in one session, the divided clock head_clk_div takes the slow
# corner's latency up to its divider at the fast corner too. On r12's tree database this
# view read removal misses of -1.07 to -1.60 ns at the reset pins of the 32 registers on
# head_clk_div, and hold misses down to -2.36 ns at their data pins. With the fast corner
# alone loaded, as sign-off times it, the reset pins had no miss and the data pins at most
# -0.07 ns. The delay cells that repair put on the reset net for the false misses cost
# 0.43 ns of recovery at sign-off in r12. So the reset pins are kept out of hold repair,
# and sign-off judges them. The data pins stay in, since some of them do miss, and the
# two-corner view gives them far more delay than they need: run r14's tree stage put
# 1,107 hold buffers in, mostly ahead of them, against 94 in r13's, where repair gave up
# at -2.36 ns with the reset pins in. The exception is taken off again before the stage
# writes its SDC.
proc head_clock_reset_pins {} {
  set pins [all_registers -clock head_clk_div -async_pins]
  if {[llength $pins] != 32} {
    error "repair: [llength $pins] reset pins found on head_clk_div, 32 expected"
  }
  return $pins
}

proc repair_hold_outside_head_reset {args} {
  set pins [head_clock_reset_pins]
  set_false_path -hold -to $pins
  puts "repair: hold repair leaves out the [llength $pins] reset pins on head_clk_div"
  try {
    {*}$args
  } finally {
    unset_path_exceptions -hold -to $pins
  }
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

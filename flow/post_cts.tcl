# Clock tree completion and timing repair

# Read the constraints again on the built tree
source $::env(FSC_SDC)
set_propagated_clock [all_clocks]

# Drive the head clock mux straight from the divider
# head_toggle also feeds the head link's data logic, and the buffers that repair_design
# put on that net (two sg13g2_buf_1, 1.2 ns at the slow corner) sat in the clock path
# of head_clk_div, which then arrived 3 ns after clk_core and missed removal at the head
# link registers. The mux input goes back to the divider register's own output net.
set mux [[ord::get_db_block] findInst u_core.u_clock_reset.u_head_clock_mux.u_mux]
set mux_input [$mux findITerm A0]
set net [$mux_input getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
if {$net ne [$mux_input getNet]} {
  $mux_input disconnect
  $mux_input connect $net
  puts "post_cts: head clock mux input A0 moved to [$net getName]"
}
estimate_parasitics -placement

# Split clock nets over the fanout limit
# The kit's Liberty limits every net to a fanout of 8, clock nets too, and the tree
# builder can still drive 16 leaf buffers from a small tree's root (tck). Each such
# net gets one buffer of the driver's kind for every 8 loads, taken in order along x.
set fanout_limit 8
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    set master sg13g2_buf_16
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign $member load_x load_y iterm
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set location [list [expr {$x / [llength $members] / $dbu}] [expr {$y / [llength $members] / $dbu}]]
    set name "clock_split_[$net getId]_$group"
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
  }
  puts "post_cts: [$net getName] split into $groups nets of at most $size loads"
}

# Delay the head link data behind its forwarded clock
# head_clk leaves through the same output pad cell as head_data, but the pad is 0.47 ns
# slower on a rising clock than on falling data at the fast corner, so data that falls
# right after the edge missed the 0 ns hold budget by 0.23 ns. Each data pad takes a
# delay cell, which costs about 1 ns of the 6.5 ns of setup slack at the slow corner.
# The flow's own view of this hold check mixes the corners, so it is held by hand here.
for {set bit 0} {$bit < 32} {incr bit} {
  set pad_input [get_pins u_pad_head_data$bit/c2p]
  set net [get_nets -of_objects $pad_input]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name $net] -load_pins $pad_input \
    -buffer_name head_data_delay$bit -net_name head_data_delayed$bit
}
puts "post_cts: 32 head_data delay cells inserted"

# Pull late clock gates up the tree
# The tree builder takes a clock gate's CLK pin as one more leaf, so the registers
# behind a large gate (341 behind each lane's u_drain_gate) arrive a gate delay and a
# subtree later than the rest. Each gate whose latest register is more than 80 ps past
# the clock's median is moved to the ancestor net of its leaf net that comes nearest to
# taking the excess back, among those with room under the fanout limit.
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

estimate_parasitics -placement
foreach clock_name {clk_core img_clk} {
  set values [lsort -real [lmap pin [all_registers -rise_clock [get_clocks $clock_name] -clock_pins] {
    get_property $pin arrival_max_rise
  }]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_pin "[$inst getName]/CLK"
    if {$clock_name ni [lmap clock [get_property [get_pins $gate_pin] clocks] {get_name $clock}]} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set latest 0.0
    foreach sink $sinks {
      set latest [expr {max($latest, [arrival $sink])}]
    }
    set excess [expr {$latest - $median}]
    if {$excess < 0.08} {
      continue
    }
    set here [arrival $gate_pin]
    set best ""
    set best_error $excess
    set net [[$inst findITerm CLK] getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set gain [expr {$here - [arrival "[$driver getName]/A"]}]
      if {$gain > $excess + 0.1} {
        break
      }
      if {[load_count $net] < $fanout_limit && abs($gain - $excess) < $best_error} {
        set best $net
        set best_error [expr {abs($gain - $excess)}]
      }
    }
    if {$best ne ""} {
      set clk [$inst findITerm CLK]
      $clk disconnect
      $clk connect $best
      incr moved
      puts [format "post_cts: %s moved to %s for %.3f ns of %.3f" [$inst getName] [$best getName] \
        [expr {$excess - $best_error}] $excess]
    }
  }
  puts "post_cts: $clock_name median arrival [format %.3f $median] ns, $moved clock gates moved up"
}

# Delay early leaf pins
# The tree builder hangs the SRAM clock pins on its macro tree, which it balances to the
# clock gates' CLK pins rather than to the registers, so the SRAMs took the clock up to
# 0.6 ns before the median register. The ungated image_in registers likewise led the
# gated FIFO rows by 0.5 ns, and the lane fill counters behind their gates trailed the
# bulk of clk_core by up to 0.4 ns. Every leaf net whose own register and macro pins
# all arrive more than 0.05 ns before the clock's median gets an sg13g2_buf_2 on those
# pins, and the median is taken again after each of at most eight passes. The median
# therefore climbs towards the late gated branches, and the early nets follow it (about
# 1,300 buffers on clk_core, which uses all eight passes, and up to eight in a row ahead
# of an SRAM). The SRAM read paths lose the delay that their clock pins gain.
proc early_leaf_nets {clock_name margin} {
  set clock [get_clocks $clock_name]
  set pins [all_registers -rise_clock $clock -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    }
  }
  set arrivals {}
  set groups [dict create]
  foreach pin $pins {
    if {$clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    dict lappend groups [get_full_name $net] [list $arrival $pin]
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set early [dict create]
  dict for {net members} $groups {
    set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
    if {$latest < $median - $margin} {
      dict set early $net [lmap member $members {lindex $member 1}]
    }
  }
  return [list $median $early]
}

estimate_parasitics -placement
foreach clock_name {clk_core img_clk} {
  set inserted 0
  for {set pass 0} {$pass < 8} {incr pass} {
    lassign [early_leaf_nets $clock_name 0.05] median early
    if {[dict size $early] == 0} {
      break
    }
    # Name the new nets afresh: a name built on the leaf net's own, such as
    # clknet_4_8__leaf_u_core.u_lane0.g_drain\[3\].group_clock_delay0, kept its
    # escaped brackets, and sign-off matched none of 919 such nets in the SPEF.
    dict for {net pins} $early {
      set name "leaf_delay_${clock_name}_${pass}_$inserted"
      insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $pins -buffer_name $name -net_name $name
      incr inserted
    }
    estimate_parasitics -placement
  }
  puts "post_cts: $clock_name median arrival [format %.3f $median] ns, $inserted leaf delay buffers"
}

# Drive the leaf pins from an sg13g2_buf_4
# In r13 the sg13g2_buf_2 at the end of a leaf delay chain left 30 register clock pins
# at up to 182 ps of slew at the typical corner, against the 150 ps limit.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match leaf_delay_* [$inst getName]]} {
    continue
  }
  set drives_leaf 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match leaf_delay_* [[$iterm getInst] getName]]} {
      set drives_leaf 1
    }
  }
  if {$drives_leaf} {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_4
    incr resized
  }
}
puts "post_cts: $resized leaf delay buffers that drive leaf pins resized to sg13g2_buf_4"

# Report the tree
estimate_parasitics -placement
report_clock_skew
report_check_types -max_fanout -violators

# Delay the input pads that miss hold
source flow/input_hold.tcl
delay_input_hold 0.05 sg13g2_dlygate4sd3_1 0.6 4

# Repair setup and then hold
source flow/repair.tcl
repair_setup_in_two_passes
repair_hold_outside_head_reset repair_timing_helper -hold

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

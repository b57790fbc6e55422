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

# Hang the SRAM clock pins on the register tree
# flow/pre_cts.tcl took the pins off before the tree was built. Each SRAM gets an
# sg13g2_buf_4 of its own below its clock pins, fed from the net that feeds the register
# leaf buffer nearest to the pins, so that the SRAM sits at the same depth as the
# registers and its arrival follows theirs after routing too. The tree of the band
# south of the last lane's event RAMs is small, and every net above its leaf buffers
# can be full, so there the nearest tree net with room serves, and the leaf delay pass
# below makes up the depth.
proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set leaf 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    lappend buffers [list $inst $net $leaf]
    lappend buffers {*}[tree_buffers $output]
  }
  return $buffers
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

set fanout_limit 8
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins [list $inst_name $net_name] $pin_name
}
set assigned [dict create]
set hangings {}
dict for {key pin_names} $sram_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set x 0
  set y 0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pin_names]}]
  set y [expr {$y / [llength $pin_names]}]
  set best ""
  set best_distance 1e18
  set buffers [tree_buffers [$block findNet $net_name]]
  foreach wanted {1 0} {
    foreach entry $buffers {
      lassign $entry buffer branch leaf
      set taken [expr {[dict exists $assigned $branch] ? [dict get $assigned $branch] : 0}]
      if {$leaf < $wanted || [load_count $branch] + $taken >= $fanout_limit} {
        continue
      }
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "post_cts: no register tree net of $net_name has room for $inst_name"
  }
  dict incr assigned $best
  lappend hangings [list $inst_name $pin_names $best $x $y]
  puts [format "post_cts: %s clock pins go on %s, buffer %.0f um away" $inst_name \
    [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Connect the pins first and estimate once, since the estimate must see the nets as
# they stand before insert_buffer (EST-0104).
foreach hanging $hangings {
  lassign $hanging inst_name pin_names branch
  foreach pin_name $pin_names {
    [[$block findInst $inst_name] findITerm $pin_name] connect $branch
  }
}
estimate_parasitics -placement
set hung 0
foreach hanging $hangings {
  lassign $hanging inst_name pin_names branch x y
  set pins [lmap pin_name $pin_names {get_pins "$inst_name/$pin_name"}]
  # Place the buffer just outside the 20 um macro halo, under the pins.
  set name "sram_clock_$hung"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$branch getName] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 25.0}]] \
    -buffer_name $name -net_name $name
  incr hung
}
puts "post_cts: $hung SRAMs clocked from the register tree"
estimate_parasitics -placement

# Split clock nets over the fanout limit
# The kit's Liberty limits every net to a fanout of 8, clock nets too, and the tree
# builder can still drive 16 leaf buffers from a small tree's root (tck). Each such
# net gets one buffer of the driver's kind for every 8 loads, taken in order along x.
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

# Stagger the odd head_data bits
# With every head link output switching at once, a head_data bit held low reached
# 0.655 V at its pin against the 0.614 V noise margin of the inputs, with 3 nH bonds at
# the fast corner (run r23); with the odd data bits 1.5 ns late it reached 0.451 V. Each
# odd bit takes six more delay cells ahead of its pad, about 0.27 ns each at the fast
# corner and 0.59 ns at the slow corner into one cell's input, so about 1.6 ns and
# 3.5 ns later than the even bits, against some 5.5 ns of setup slack at the slow corner.
set staggered 0
for {set bit 1} {$bit < 32} {incr bit 2} {
  for {set cell 0} {$cell < 6} {incr cell} {
    set pad_input [get_pins u_pad_head_data$bit/c2p]
    set net [get_nets -of_objects $pad_input]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name $net] -load_pins $pad_input \
      -buffer_name head_data_stagger${bit}_$cell -net_name head_data_staggered${bit}_$cell
    incr staggered
  }
}
puts "post_cts: $staggered head_data stagger cells inserted on the odd bits"

# Keep the head_data delay cells through later repair
# In r13 the cell on head_data[12] was there after the tree and gone after the repair
# at global route, and sign-off read -0.113 ns of output hold on that pad at the fast
# corner.
set_dont_touch [get_cells head_data_delay*]
set_dont_touch [get_cells head_data_stagger*]

# Move each gated tree's root buffer beside its gate
# The tree builder places the root of a gated tree among its sinks, up to 290 um from
# the gate, and the sg13g2_slgcp_1 then drives that wire itself: 0.29 to 0.45 ns from
# CLK to GCLK at the slow corner, where the sg13g2_buf_16 at the root drives it better.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  [lindex $loads 0] setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  incr moved
}
puts "post_cts: $moved gated tree roots moved beside their gates"

# Pull late clock gates up the tree
# The tree builder takes a clock gate's CLK pin as one more leaf, so the registers
# behind a large gate (341 behind each lane's u_drain_gate) arrive a gate delay and a
# subtree later than the rest. Each gate whose latest register is more than 80 ps past
# the clock's median is moved to the ancestor net of its leaf net that comes nearest to
# taking the excess back, among those with room under the fanout limit. A gate stays
# below its trunk tap, so that its wire stays in the band.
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

foreach clock_name {clk_core img_clk} {
  estimate_parasitics -placement
  set values [lsort -real [lmap pin [all_registers -rise_clock [get_clocks $clock_name] -clock_pins] {
    get_property $pin arrival_max_rise
  }]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set late {}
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
    if {$excess >= 0.08} {
      lappend late [list $inst $excess]
    }
  }

  # The latest gates take the room first. A gate whose nearest ancestor with room
  # takes back more than 0.1 ns over its excess still moves when its excess is 0.25 ns
  # or more: its registers then arrive early, and the subtree delay pass below puts
  # them back in the window. In r48's tree such gates (a merge queue entry and lane
  # fill groups, whose leaf nets had no room) set the latest sink, 2.895 ns before the
  # subtree delay pass and 2.923 ns after it; on r48's placement this rule took both
  # to 2.569 and 2.587 ns.
  set moved 0
  foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry inst excess
    set gate_pin "[$inst getName]/CLK"
    set here [arrival $gate_pin]
    set best ""
    set best_error $excess
    set overshoot ""
    set net [[$inst findITerm CLK] getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
          || [string match clock_trunk_tap* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      set gain [expr {$here - [arrival "[$driver getName]/A"]}]
      if {[load_count $net] >= $fanout_limit} {
        continue
      }
      if {$gain > $excess + 0.1} {
        if {$overshoot eq ""} {
          set overshoot [list $net $gain]
        }
        continue
      }
      if {abs($gain - $excess) < $best_error} {
        set best $net
        set best_gain $gain
        set best_error [expr {abs($gain - $excess)}]
      }
    }
    if {$best eq "" && $overshoot ne "" && $excess >= 0.25} {
      lassign $overshoot best best_gain
    }
    if {$best eq ""} {
      continue
    }
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $best
    incr moved
    puts [format "post_cts: %s moved to %s, %.3f ns earlier for %.3f ns past the median" \
      [$inst getName] [$best getName] $best_gain $excess]
  }
  puts "post_cts: $clock_name median arrival [format %.3f $median] ns, $moved clock gates moved up"
}

# Balance the trunk taps
# Each band's tree has a depth of its own. A tap whose pins' median arrival lies more
# than 0.05 ns before the clock's median gets one sg13g2_buf_4 ahead of it in each
# pass, beside it in the corridor, which costs a few buffers where the leaf delay pass
# below would take one for each early leaf net. In r26 the tap under the line buffers
# started 0.149 ns early, and four buffers brought every tap within 0.05 ns.
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_trunk_tap* [$inst getName]]} {
    lappend taps $inst [clock_sinks [[$inst findITerm X] getNet]]
  }
}
if {[llength $taps] == 0} {
  error "post_cts: no clk_core trunk taps"
}
set delayed 0
for {set pass 0} {$pass < 16} {incr pass} {
  estimate_parasitics -placement
  set all {}
  set medians {}
  foreach {tap sinks} $taps {
    set values [lsort -real [lmap sink $sinks {arrival $sink}]]
    lappend medians $tap [lindex $values [expr {[llength $values] / 2}]]
    lappend all {*}$values
  }
  set all [lsort -real $all]
  set median [lindex $all [expr {[llength $all] / 2}]]
  set earliest ""
  set deficit 0.05
  foreach {tap tap_median} $medians {
    if {$median - $tap_median > $deficit} {
      set earliest $tap
      set deficit [expr {$median - $tap_median}]
    }
  }
  if {$earliest eq ""} {
    break
  }
  lassign [$earliest getLocation] x y
  set name "clock_trunk_delay$delayed"
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$earliest findITerm A] getNet] getName] \
    -load_pins [get_pins "[$earliest getName]/A"] -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
  puts [format "post_cts: %s %.3f ns before the median, delayed" [$earliest getName] $deficit]
  incr delayed
}
foreach {tap tap_median} $medians {
  puts [format "post_cts: %s median arrival %.3f ns" [$tap getName] $tap_median]
}
puts "post_cts: clk_core median arrival [format %.3f $median] ns, $delayed trunk delay buffers"

# Delay early subtrees at their top
# Each clock's tree is walked from its entry buffer down. A subtree whose every sink
# arrives more than the window before the clock's latest sink, and whose own latest sink
# can take one more buffer delay, gets an sg13g2_buf_2 ahead of its top buffer or gate;
# a subtree with both early and late sinks is split into its branches, and the early
# sinks on a net beside later branches take one buffer together. The latest sink is
# taken once, before the first pass, since a buffer can take up to 0.14 ns at the slow
# corner and each pass would otherwise raise the bound for the next. One buffer at a
# subtree's top takes the place of one on every early leaf net, which cost r37's tree
# 2,975 leaf delay buffers and raised the clk_core median by 0.34 ns.
proc subtree_spread {net arrivals spreads_name} {
  upvar 1 $spreads_name spreads
  set earliest 1e9
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    }
    if {$output ne ""} {
      if {$output eq "NULL"} {
        continue
      }
      lassign [subtree_spread $output $arrivals spreads] low high
      dict set spreads [$iterm getId] [list $low $high $iterm]
    } else {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $arrivals $pin]} {
        continue
      }
      set low [dict get $arrivals $pin]
      set high $low
    }
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
  }
  dict set spreads net:[$net getId] [list $earliest $latest]
  return [list $earliest $latest]
}

proc early_subtrees {net spreads arrivals limit step} {
  set tops {}
  set direct {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![dict exists $spreads [$iterm getId]]} {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $arrivals $pin]} {
        lappend direct [list $iterm [dict get $arrivals $pin]]
      }
      continue
    }
    lassign [dict get $spreads [$iterm getId]] low high
    if {$low >= [lindex $limit 0]} {
      continue
    }
    if {$high + $step <= [lindex $limit 1]} {
      lappend tops [list $iterm]
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    lappend tops {*}[early_subtrees [$output getNet] $spreads $arrivals $limit $step]
  }

  # Delay the sinks on a net beside later branches as one group
  if {[llength $direct] > 0 && [llength $direct] < [load_count $net]} {
    set values [lmap entry $direct {lindex $entry 1}]
    if {[tcl::mathfunc::min {*}$values] < [lindex $limit 0]
        && [tcl::mathfunc::max {*}$values] + $step <= [lindex $limit 1]} {
      lappend tops [lmap entry $direct {lindex $entry 0}]
    }
  }
  return $tops
}

set subtree_window 0.22
set subtree_step 0.12
foreach clock_name {clk_core img_clk} {
  set root [[ord::get_db_block] findNet ${clock_name}_entry]
  if {$root eq "NULL"} {
    error "post_cts: no net ${clock_name}_entry"
  }
  set inserted 0
  for {set pass 0} {$pass < 16} {incr pass} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach sink [clock_sinks $root] {
      set value [arrival $sink]
      if {[string is double -strict $value]} {
        dict set arrivals $sink $value
      }
    }
    set spreads [dict create]
    lassign [subtree_spread $root $arrivals spreads] earliest latest
    if {$pass == 0} {
      set target $latest
    }
    set limit [list [expr {$target - $subtree_window}] $target]
    set tops [early_subtrees $root $spreads $arrivals $limit $subtree_step]
    if {[llength $tops] == 0} {
      break
    }
    foreach group $tops {
      set pins {}
      set x 0
      set y 0
      foreach iterm $group {
        set inst [$iterm getInst]
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {double($x) / [llength $group] / $dbu}]
      set y [expr {double($y) / [llength $group] / $dbu}]
      # A group of sinks takes an sg13g2_buf_4, since an sg13g2_buf_2 left register
      # clock pins at up to 182 ps of slew at the typical corner in r13.
      set cell sg13g2_buf_2
      set master [[[lindex $group 0] getInst] getMaster]
      if {[llength $group] > 1 || ![string match sg13g2_buf_* [$master getName]]
          && ![string match sg13g2_slgcp_* [$master getName]]} {
        set cell sg13g2_buf_4
      }
      set name "subtree_delay_${clock_name}_$inserted"
      insert_buffer -buffer_cell $cell -net [[[lindex $group 0] getNet] getName] -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name $name
      incr inserted
    }
    puts [format "post_cts: %s pass %d, sinks %.3f to %.3f ns, %d subtrees delayed" $clock_name $pass \
      $earliest $latest [llength $tops]]
  }
  puts "post_cts: $clock_name $inserted subtree delay buffers"
}

# Report the tree
estimate_parasitics -placement
report_clock_skew
report_check_types -max_fanout -violators

# Delay the input pads that miss hold
source flow/input_hold.tcl
delay_input_hold 0.05 sg13g2_dlygate4sd3_1 0.6 4

# Setup and hold are repaired after this session, with one corner loaded at a time,
# by flow/cts_corner.tcl. With both corners loaded the staggered head_data outputs
# read false setup misses of up to -3.2 ns here, where the slow corner alone read
# -0.204 ns.

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

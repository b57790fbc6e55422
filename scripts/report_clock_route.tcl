# clk_core tree on the global routes

# Timing is read with the slow corner's views alone.
source $::env(SCRIPTS_DIR)/util.tcl
source scripts/grt_session.tcl
grt_session report_clock_route slow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report setup at the slow corner
report_wns -max -digits 3
report_tns -max -digits 3
proc clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
# A path end found before a property query on a pin is stale after it, and reading it
# then stopped openroad with a segmentation fault, so the paths are read out first.
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}
puts "report_clock_route: worst setup paths, clock pin arrivals with the SDC's derates"
puts [format "report_clock_route: %8s %7s %7s  %s" slack launch capture "start -> end"]
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  lassign $entry slack start end
  set launch [clock_pin $start]
  set capture [clock_pin $end]
  set launch_arrival [expr {$launch eq "" ? "-" : [format %.3f [get_property $launch arrival_max_rise]]}]
  set capture_arrival [expr {$capture eq "" ? "-" : [format %.3f [get_property $capture arrival_min_rise]]}]
  puts [format "report_clock_route: %8.3f %7s %7s  %s -> %s" $slack $launch_arrival $capture_arrival \
    [get_full_name $start] [get_full_name $end]]
}
report_checks -path_delay max -format full_clock_expanded -digits 3

# Take clk_core's arrival at every register and SRAM clock pin
# As in scripts/check_clock_tree.tcl, without derates and less the edge that the pin takes.
unset_timing_derate
set clock [get_clocks clk_core]
lassign [$clock waveform] rise_edge fall_edge
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {"clk_core" in [lmap item [get_property $pin clocks] {get_name $item}]} {
        lappend sram_pins $pin
      }
    }
  }
}
set groups [list registers $rise_edge [all_registers -rise_clock $clock -clock_pins] \
  registers $fall_edge [all_registers -fall_clock $clock -clock_pins] srams $rise_edge $sram_pins]
set arrivals [dict create registers {} srams {}]
foreach {group edge pins} $groups {
  foreach pin $pins {
    if {"clk_core" ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    dict lappend arrivals $group [list [expr {[get_property $pin arrival_max_rise] - $edge * 1e9}] [get_full_name $pin]]
  }
}
set all {}
foreach group {registers srams} {
  set sorted [lsort -real -index 0 [dict get $arrivals $group]]
  if {[llength $sorted] == 0} {
    error "report_clock_route: no clk_core $group pins"
  }
  lassign [lindex $sorted 0] first first_pin
  lassign [lindex $sorted end] last last_pin
  puts [format "report_clock_route: clk_core %-9s %5d pins, %.3f ns (%s) to %.3f ns (%s)" $group \
    [llength $sorted] $first $first_pin $last $last_pin]
  lappend all {*}$sorted
}
set all [lsort -real -index 0 $all]
set earliest [lindex $all 0 0]
set latest [lindex $all end 0]
puts [format "report_clock_route: clk_core %d pins, insertion delay %.3f ns, skew %.3f ns" [llength $all] \
  $latest [expr {$latest - $earliest}]]

# Walk the clk_core tree from its port
# Buffers and the input pad carry the tree. Every other load (register, clock gate,
# SRAM) is a sink, and so is a leaf delay buffer of flow/post_cts.tcl. A net with a
# sink is a leaf net, and a trunk net has at least two leaf nets below it.
proc tree_loads {net} {
  set buffers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match leaf_delay_* [$inst getName]]} {
      incr sinks
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend buffers [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_IOPadIn $master]} {
      lappend buffers [[$inst findITerm p2c] getNet]
    } else {
      incr sinks
    }
  }
  return [list [lsearch -all -inline -not -exact $buffers NULL] $sinks]
}

set ::tree_nets {}
proc walk {net depth} {
  lassign [tree_loads $net] children sinks
  set leaves [expr {$sinks > 0 ? 1 : 0}]
  set below 0
  foreach child $children {
    incr below [walk $child [expr {$depth + 1}]]
  }
  lappend ::tree_nets [list $net $depth $below]
  return [expr {$leaves + $below}]
}
set root [[$block findBTerm clk_core] getNet]
puts "report_clock_route: [walk $root 0] clk_core leaf nets"

# Compare each trunk net's route with its Steiner tree
proc steiner_length {net} {
  set xs [stt::new_xy]
  set ys [stt::new_xy]
  set driver 0
  set index 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    stt::xy_push $xs $x
    stt::xy_push $ys $y
    if {[$iterm isOutputSignal]} {
      set driver $index
    }
    incr index
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    stt::xy_push $xs $x
    stt::xy_push $ys $y
    incr index
  }
  utl::redirectStringBegin
  stt::report_flute_tree $xs $ys $driver
  set text [utl::redirectStringEnd]
  if {![regexp {Wire length = ([0-9]+)} $text match length]} {
    error "report_clock_route: no Steiner length for [$net getName]"
  }
  return [expr {double($length) / $::dbu}]
}

# The port's own net is special and has no global route, so it reads -1.
proc route_length {net} {
  if {[$net isSpecial]} {
    return -1
  }
  utl::redirectStringBegin
  grt::report_net_wire_length $net 1 0 0 ""
  set text [utl::redirectStringEnd]
  if {![regexp {wire length: ([0-9.]+) *um} $text match length]} {
    error "report_clock_route: no route length for [$net getName] in '$text'"
  }
  return $length
}

proc stage_delay {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] eq "sg13g2_IOPadIn"} {
    return 0.0
  }
  set input [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
  set latest $input
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return [expr {$latest - $input}]
}

set steiner_total 0.0
set route_total 0.0
set detours {}
puts [format "report_clock_route: %5s %4s %9s %9s %6s %7s  %s" level pins steiner route ratio delay net]
foreach entry [lsort -integer -index 1 $::tree_nets] {
  lassign $entry net depth below
  if {$below < 2} {
    continue
  }
  set steiner [steiner_length $net]
  set route [route_length $net]
  if {$route < 0} {
    continue
  }
  set ratio [expr {$steiner > 0 ? $route / $steiner : 0.0}]
  set steiner_total [expr {$steiner_total + $steiner}]
  set route_total [expr {$route_total + $route}]
  set line [format "%5d %4d %9.1f %9.1f %6.2f %7.3f  %s" $depth [llength [$net getITerms]] \
    $steiner $route $ratio [stage_delay $net] [$net getName]]
  puts "report_clock_route: $line"
  if {$ratio > 1.5 && $route - $steiner > 100} {
    lappend detours $line
  }
}
if {$steiner_total == 0} {
  error "report_clock_route: no clk_core trunk nets, so no clock tree to report"
}
puts [format "report_clock_route: trunk nets %.0f um routed against %.0f um Steiner (%.2f)" $route_total \
  $steiner_total [expr {$route_total / $steiner_total}]]
puts "report_clock_route: [llength $detours] trunk nets routed over 1.5 times and 100 um beyond their Steiner length"
foreach line $detours {
  puts "report_clock_route: $line"
}

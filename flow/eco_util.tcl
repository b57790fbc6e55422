# Procedures of the timing ECO

# Print a step with the time since the start
proc eco_step {message} {
  puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $::eco_start}]]
}

# Copy an input to its output, unless both name the same file
proc eco_copy {from to} {
  if {[file normalize $::env($from)] ne [file normalize $::env($to)]} {
    file copy -force $::env($from) $::env($to)
  }
}

# Stop unless every signal net has its detailed route, or count those without one
proc eco_check_routed {{allow_unrouted 0}} {
  set nets 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "eco: [expr {$nets - [llength $unrouted]}] of $nets signal nets have detailed routes"
  if {[llength $unrouted] > 0 && !$allow_unrouted} {
    error "eco: [llength $unrouted] nets have no detailed route, among them [lrange $unrouted 0 4]"
  }
  return [llength $unrouted]
}

# Stop unless every signal net has a detailed route or guides to route it from
proc eco_check_guided {} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare] > 0} {
    error "eco: [llength $bare] nets have neither a detailed route nor guides, among them [lrange $bare 0 4]"
  }
  puts "eco: every signal net has a detailed route or guides"
}

# Extract the wires of a database file and write a SPEF for each corner
# Extraction rewrites every wire of the design it reads: paths are joined again and
# the detailed router's patch shapes are dropped. Routed again after that, the design
# showed about 400,000 markers on nets that no repair touched, so extraction runs in
# a separate openroad on a database file, never on the design being mended. The kit's
# extraction rules are nominal. The slow and fast corners take the capacitance spread
# of sign-off, from ECO_RC_SCALE (corner and factor pairs).
proc eco_extract {label odb} {
  set script $::env(ECO_WORK)/eco_extract_$label.tcl
  set channel [open $script w]
  puts $channel "read_db [list $odb]"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file [list $::env(RCX_RULES)]"
  set spefs {}
  foreach corner $::env(CORNERS) {
    set scale ""
    if {[dict exists $::env(ECO_RC_SCALE) $corner]} {
      set scale [dict get $::env(ECO_RC_SCALE) $corner]
    }
    if {![string is double -strict $scale]} {
      close $channel
      error "eco: ECO_RC_SCALE has no factor for corner $corner"
    }
    set file $::env(ECO_WORK)/eco_${label}_$corner.spef
    puts $channel "adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale"
    puts $channel "write_spef [list $file]"
    file delete $file
    lappend spefs $corner $file $scale
  }
  close $channel

  puts "eco: extracting $odb in a separate openroad"
  eco_openroad $script

  set result {}
  foreach {corner file scale} $spefs {
    if {![file readable $file]} {
      error "eco: extraction wrote no $file"
    }
    set sum {/^\*C_UNIT/ {unit = $3} /^\*D_NET/ {nets++; total += $3} END {print nets + 0, total + 0, unit}}
    lassign [exec awk $sum $file] nets total unit
    if {$nets == 0 || $total <= 0} {
      error "eco: $file holds no extracted capacitance"
    }
    puts [format "eco: %s %s, capacitance x %.2f, %d nets, %.1f %s in all" $label $corner $scale $nets $total $unit]
    lappend result $corner $file
  }
  return $result
}

# Run a script in a separate openroad
proc eco_openroad {script} {
  set openroad openroad
  if {[env_var_exists_and_non_empty OPENROAD_EXE]} {
    set openroad $::env(OPENROAD_EXE)
  }
  exec $openroad -no_init -no_splash -threads 1 -exit $script >@ stdout 2>@ stderr
}

proc eco_read_spefs {spefs} {
  foreach {corner file} $spefs {
    log_cmd read_spef -corner $corner $file
  }
}

# Report worst and total negative slack for setup and hold at each corner
proc eco_report_slack {label} {
  set result {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    }
    puts "eco: $label $corner setup WNS [eco_ns [lindex $figures 0]] TNS [eco_ns [lindex $figures 1]]\
      hold WNS [eco_ns [lindex $figures 2]] TNS [eco_ns [lindex $figures 3]] ns"
    dict set result $corner $figures
  }
  return $result
}

# Format a slack, which is infinite where no path is constrained
proc eco_ns {value} {
  if {abs($value) > 1e6} {
    return "none"
  }
  return [format %.3f $value]
}

# Tell whether the checks, max for setup and min for hold, fail at some corner
proc eco_fails {slack checks} {
  dict for {corner figures} $slack {
    lassign $figures setup_wns setup_tns hold_wns hold_tns
    if {("max" in $checks && $setup_wns < 0.0) || ("min" in $checks && $hold_wns < 0.0)} {
      return 1
    }
  }
  return 0
}

# Print the figures before and after side by side
proc eco_report_change {before after} {
  puts [format "eco: %-6s %-10s %10s %10s" corner figure before after]
  dict for {corner figures} $before {
    foreach name {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} value $figures new [dict get $after $corner] {
      puts [format "eco: %-6s %-10s %10s %10s" $corner $name [eco_ns $value] [eco_ns $new]]
    }
  }
}

proc eco_count_fillers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

# Master, origin and orientation of every instance, by name
proc eco_inst_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_placement {} {
  set placement [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placement [$inst getName] [eco_inst_place $inst]
  }
  return $placement
}

# Pins of every signal net, each with its instance's placement
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] {*}[eco_inst_place $inst]]
    }
    foreach bterm [$net getBTerms] {
      lappend members [$bterm getName]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

proc eco_changed_nets {pins_before} {
  set changed {}
  dict for {name members} [eco_net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members} {
      lappend changed [[ord::get_db_block] findNet $name]
    }
  }
  return $changed
}

# Lock every placed cell that the repair left as it was
proc eco_lock_unchanged {placement} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placement $name]
        || [dict get $placement $name] ne [eco_inst_place $inst]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

# Repair on the extracted parasitics
# repair_timing makes a routed design take its global routes as the parasitics
# source, and then stopped with RSZ-0074 on a net whose stored guides did not reach
# all its pins, with or without rebuffering. Told that the design is not routed, it
# keeps the extracted parasitics of every net it leaves alone and estimates the nets
# it changes from placement.
proc eco_repair {args} {
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  try {
    {*}$args
  } finally {
    rename design_is_routed ""
    rename eco_design_is_routed design_is_routed
  }
}

# Count slew, capacitance and fanout violations over the corners loaded
# The pins are listed in a report beside the SPEF files. The report goes first,
# since the fanout count alone stopped openroad (SIGSEGV in CheckFanouts).
proc eco_report_electrical {label} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_WORK)/eco_${label}_electrical.rpt
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts "eco: $label [lindex $counts 0] slew, [lindex $counts 1] capacitance and [lindex $counts 2] fanout\
    violations, listed in $::env(ECO_WORK)/eco_${label}_electrical.rpt"
  return $counts
}

# Put a delay cell ahead of each register pin that still misses hold
# The delay cell costs about 1 ns at the slow corner, so a pin needs 1.5 ns of setup
# slack to take one. The endpoints are collected first, since a later slack query
# clears the paths that find_timing_paths returned.
proc eco_mend_hold {} {
  set delay_cell sg13g2_dlygate4sd3_1
  set setup_needed 1.5
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
  }
  set mended 0
  set left 0
  dict for {name entry} $endpoints {
    lassign $entry pin slack
    set setup [get_property $pin slack_max]
    if {[get_property $pin is_port] || $setup < $setup_needed} {
      puts [format "eco: hold %.3f ns at %s left, setup slack %.3f ns" $slack $name $setup]
      incr left
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
      -buffer_name eco_hold_delay$mended -net_name eco_hold_delayed$mended
    incr mended
  }
  puts "eco: [dict size $endpoints] hold endpoints below 0 ns after repair, $mended given a $delay_cell, $left left"
}

# Remove the wires with extended points
# The router reads a turn whose next point has a wire extension as one diagonal
# segment, and stops with DRT-1010. That was seen on wires that extraction had joined
# again in the same session. Extraction now runs in a separate openroad, so the wires
# here are the router's own; they too hold extended points (about 1,800 nets at SRAM
# pins and pads in r12, r13 and r24), but no stop on them has been seen. The detailed
# route below therefore runs on them as they are, and clears them only after a stop
# with DRT-1010. Clearing them ahead of each route had cost every ECO route about
# 1,800 more nets.
proc eco_clear_extended_wires {} {
  set decoder [odb::dbWireDecoder]
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        odb::dbWire_destroy $wire
        incr cleared
        break
      }
    }
  }
  puts "eco: wires of $cleared nets with extended points removed"
}

# Check the antennas after detailed routing, and repair only where they fail
# The nets were guarded before routing, so a repair round is the exception. Each
# round takes the decap and fill out so that the diodes find room, puts them back
# ahead of the route, and costs a whole detailed route (34 minutes in r13).
# ECO_ANTENNA_ROUNDS caps the rounds, two by default.
proc eco_check_antennas {} {
  set rounds 2
  if {[env_var_exists_and_non_empty ECO_ANTENNA_ROUNDS]} {
    set rounds $::env(ECO_ANTENNA_ROUNDS)
  }
  set report $::env(ECO_WORK)/eco_antennas.rpt
  set violations [check_antennas -report_file $report]
  puts "eco: $violations nets break the antenna rules after detailed route"
  for {set round 1} {$violations > 0 && $round <= $rounds} {incr round} {
    remove_fillers
    repair_antennas -iterations 1
    source $::env(PRE_DETAIL_ROUTE_TCL)
    set drvs [eco_detailed_route]
    set violations [check_antennas -report_file $report]
    puts "eco: antenna round $round, $violations nets break the antenna rules, $drvs routing violations"
    eco_step "antenna round $round"
  }
  if {$violations > 0} {
    puts "eco: $violations nets still break the antenna rules after $rounds repair rounds, listed in $report"
  }
  return $violations
}

# Guard the gates of the nets that are still to be routed
# Once some nets have detailed wires, check_antennas reads those alone and passes
# over the nets that have only guides. The guides are therefore rated in a separate
# openroad, on the written database with every wire removed.
proc eco_guard_antennas {margin} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] >= 2} {
      lappend nets $net
    }
  }
  # Stop when no net is left to route. antenna_guard takes an empty list as every net,
  # and in r27's last slow pass, with no net changed, it put 541 diodes on routed nets.
  if {[llength $nets] == 0} {
    puts "eco: no net to route, no guard diodes placed"
    return 0
  }
  set odb $::env(ECO_WORK)/eco_guides.odb
  set report $::env(ECO_WORK)/eco_guides_antennas.rpt
  set script $::env(ECO_WORK)/eco_guides_antennas.tcl
  write_db $odb
  set channel [open $script w]
  puts $channel "read_db [list $odb]"
  puts $channel {foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}}
  puts $channel "check_antennas -verbose -report_file [list $report]"
  close $channel
  file delete $report
  puts "eco: rating the guides of [llength $nets] nets in a separate openroad"
  eco_openroad $script
  file delete $odb
  if {![file readable $report]} {
    error "eco: the guide check wrote no $report"
  }

  set placed [antenna_guard $report $margin eco_antenna_guard $nets]
  file delete $report
  return $placed
}

# Route in detail, and again, up to twice, after a stop on a pin without access or
# on an extended point
# A detailed route on a routed design can stop with DRT-1231 on nets that the
# repair did not touch. Their wires are removed and the route is run again. After a
# stop with DRT-1010 every wire with an extended point is removed, and those nets are
# routed globally again before the next attempt.
proc eco_detailed_route {} {
  set arguments [list -output_drc $::env(ECO_WORK)/eco_drc.rpt \
    -output_maze $::env(ECO_WORK)/eco_maze.log -verbose 1]
  if {[env_var_exists_and_non_empty ECO_DROUTE_END_ITER]} {
    lappend arguments -droute_end_iter $::env(ECO_DROUTE_END_ITER)
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set status [catch {log_cmd detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$status} {
      break
    }
    if {$attempt < 3 && [string match *DRT-1010* "$message $log"]} {
      puts "eco: detailed route stopped with DRT-1010: $message"
      eco_clear_extended_wires
      log_cmd global_route -verbose
      eco_check_guided
      continue
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || [llength $pins] == 0} {
      error "eco: detailed route stopped: $message"
    }
    foreach {match pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: detailed route stopped at pin $pin, which has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231 at $pin, wires of [$net getName] removed"
    }
  }
  return [drt::detailed_route_num_drvs]
}

# Read the nets over the slew or capacitance limit
proc eco_violating_nets {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set block [ord::get_db_block]
  set nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [lindex $fields 0] in {max Pin} || [string match --* [lindex $fields 0]]} {
      continue
    }
    if {[llength $fields] != 5 || [lindex $fields 4] ne "(VIOLATED)"} {
      close $stream
      error "eco: cannot read '$line' in $report"
    }
    set name [lindex $fields 0]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    # The report prints bus brackets bare, and the database keeps them escaped
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      close $stream
      error "eco: no instance for $name in $report"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  close $stream
  return $nets
}

# Return the driver and the loads of a net that the ECO may repair, or nothing for a
# pad's net, a port's net and nets other than signals
proc eco_repairable_net {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || $driver eq "" || [llength $loads] == 0} {
    return {}
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_IOPad* $master]
      || !([string match sg13g2_* $master] || [string match RM_IHPSG13_* $master])} {
    return {}
  }
  return [list $driver $loads]
}

# Buffer the routed nets that repair left over the slew or capacitance limit
# repair_design judges a net by its own estimate of the wire, so it leaves a routed net
# whose extracted wire is longer: u_registers.late_drop_total[3] kept 0.386 pF against the
# 0.3 pF limit through r12's ECO, though the timer read the SPEF's value. Each such net
# that a standard cell or an SRAM drives, and that reaches no port, gets a buffer beside
# its driver, which then drives all of its loads. In r25 a buffer at the middle of the
# loads left the 838 um of wire from an sg13g2_o21ai_1 to it at a 2.72 ns slew, and an
# SRAM output kept 71.7 fF against its 64 fF limit, since SRAM drivers were passed over.
proc eco_buffer_long_nets {buffer_cell} {
  set nets [eco_violating_nets $::env(ECO_WORK)/eco_long_nets.rpt]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffered 0
  set skipped 0
  dict for {name net} $nets {
    set repairable [eco_repairable_net $net]
    if {[llength $repairable] == 0} {
      incr skipped
      continue
    }
    lassign $repairable driver_pin loads
    set pins {}
    foreach iterm $loads {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [$driver_pin getAvgXY] found x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $pins -location $location \
      -buffer_name eco_long_net$buffered -net_name eco_long_net$buffered
    incr buffered
  }
  puts "eco: [dict size $nets] nets over the slew or capacitance limit after repair, $buffered given a $buffer_cell, $skipped left"
}

# Mend the electrical limits that a pass's own routing broke
# A hold pass adds guard diodes and routes after the setup pass's repair, and the hold
# passes leave repair_design out (r25). In r44 the fast pass's diodes left an
# sg13g2_buf_1 at 355 fF against 300 fF, an SRAM output at 66.8 fF against 64 fF and an
# SRAM BIST input at 0.604 ns of slew against 0.595 ns. A cell that drives such a net
# takes the next size of its kind, and a macro output a buffer beside the pin. The nets
# are read from the extracted wires before the pass's other repairs.
proc eco_mend_electrical {nets} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set resized 0
  set buffered 0
  set left 0
  dict for {name net} $nets {
    set repairable [eco_repairable_net $net]
    if {[llength $repairable] == 0} {
      incr left
      continue
    }
    lassign $repairable driver_pin loads
    set driver [$driver_pin getInst]
    set master [[$driver getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
      set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      lassign [$driver_pin getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_macro_buffer$buffered -net_name eco_macro_buffered$buffered
      incr buffered
      continue
    }
    set bigger ""
    if {[regexp {^(sg13g2_\w+_)(\d+)$} $master match stem size]} {
      foreach next {2 4 8 16} {
        if {$next > $size && [[ord::get_db] findMaster $stem$next] ne "NULL"} {
          set bigger $stem$next
          break
        }
      }
    }
    if {$bigger eq ""} {
      puts "eco: [$net getName] over its limit, driven by $master, left"
      incr left
      continue
    }
    replace_cell [$driver getName] $bigger
    incr resized
  }
  puts "eco: [dict size $nets] nets over the slew or capacitance limit, $resized drivers sized up,\
    $buffered macro outputs buffered, $left left"
  return [expr {$resized + $buffered}]
}

# Return the nets over the slew or capacitance limit that the ECO may repair
# Read them before any repair, which times the design on placement estimates.
proc eco_repairable_nets {} {
  set repairable [dict create]
  dict for {name net} [eco_violating_nets $::env(ECO_WORK)/eco_repairable_electrical.rpt] {
    if {[llength [eco_repairable_net $net]] > 0} {
      dict set repairable $name $net
    }
  }
  return $repairable
}

# Remove the diodes that stand beside no gate of their net
# A diode guards the gate it was placed beside. When a repair moves that gate to a
# new buffer's net, the diode stays on the driver's net, where it guards nothing and
# can lie hundreds of microns from the other pins.
proc eco_drop_stray_diodes {reach_um} {
  set reach [expr {$reach_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set dropped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set near 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      foreach other [$net getITerms] {
        if {![$other isInputSignal] || [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        lassign [$other getAvgXY] found other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  return $dropped
}

# Remove the buffers and inverters that drive nothing
# A repair that counts diodes towards the fanout limit can give a new buffer only
# diodes to drive. Once those diodes are dropped, the buffer's net has its driver alone,
# and the router stopped on it with DRT-0222 in r27. Spare cells and the tree's
# dummy loads, whose outputs are on no net, are kept.
proc eco_drop_unloaded_buffers {} {
  set block [ord::get_db_block]
  set dropped 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master] || [string match spare_* [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr dropped
          set found 1
        }
        break
      }
    }
  }
  return $dropped
}

# Number the repair's diodes without gaps
# repair_antennas names its diodes ANTENNA_<n>, taking n from 1 upwards to the first
# name not in use, and then counts on without looking. Once a diode below the highest
# is removed, the count reaches a name in use, dbInst::create returns no instance, and
# openroad stops with a segmentation fault in grt::RepairAntennas::setDiodeLoc. In r27
# the setup pass removed 40 diodes, and the fast pass stopped there twice. The diodes
# are renamed ANTENNA_1 to ANTENNA_<count>, in their order, before any repair runs.
proc eco_number_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
      lappend diodes [list $index $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  set moved 0
  set count 0
  foreach pair $diodes {
    incr count
    if {[lindex $pair 0] != $count} {
      [lindex $pair 1] rename eco_renumber_$count
      incr moved
    }
  }
  set count 0
  foreach pair $diodes {
    incr count
    set inst [lindex $pair 1]
    if {[$inst getName] eq "eco_renumber_$count"} {
      if {![$inst rename ANTENNA_$count]} {
        error "eco: diode [$inst getName] cannot be renamed ANTENNA_$count"
      }
    }
  }
  return [list $count $moved]
}

# Stop on a net that shares its name with an instance
# A SPEF names an inner node of a net as net:index and a pin as instance:pin. Where a
# net and an instance share a name, the timer reads the net's nodes as pins that do
# not exist and drops the wire behind them (STA-1652): r27's trunk tap nets lost over
# 1,000 nodes that way, and were timed short.
proc eco_check_names {} {
  set block [ord::get_db_block]
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared] > 0} {
    error "eco: [llength $shared] nets share their name with an instance, and their SPEF nodes would be read as pins: [lrange $shared 0 9]"
  }
}

# Parasitic estimates against extraction

# Check the settings
foreach name {CORR_VIEW CORR_ODB CORR_SDC CORR_OUT CORR_PATHS FSC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc_correlation: $name is not set"
  }
}
set view $::env(CORR_VIEW)
if {$view ni {extracted estimate placement}} {
  error "rc_correlation: CORR_VIEW is $view, not extracted, estimate or placement"
}
set out $::env(CORR_OUT)
file mkdir $out

# Record the RC file that the estimates take
set channel [open $out/rc_source w]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  puts $channel $::env(LAYER_PARASITICS_FILE)
} else {
  puts $channel $::env(PLATFORM_DIR)/setRC.tcl
}
close $channel

# Escape the brackets of a flat name for get_pins
proc pin_of {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "rc_correlation: pin $name not found"
  }
  return $pin
}

# Print worst and total negative setup slack at the slow corner
proc report_setup {label} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::slow max]]
  puts [format "rc_correlation: %s slow setup WNS %.3f TNS %.1f ns" $label $worst $total]
  set channel [open $::out/$label.slack w]
  puts $channel [format "%.4f %.2f" $worst $total]
  close $channel

  set ends [find_timing_paths -path_delay max -scenes $::slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0]
  set channel [open $::out/$label.endpoints w]
  foreach end $ends {
    puts $channel [format "%s %.4f %s" [get_full_name [get_property $end endpoint]] [get_property $end slack] \
      [get_name [get_property $end endpoint_clock]]]
  }
  close $channel
}

# Write each loaded net's pin and wire capacitance at the slow corner, its wire
# resistance and its length on each layer (um) or its cut count (vias)
# The resistance sum reads zero on estimated nets, so only the extracted one is used.
proc write_nets {label lengths} {
  set tech [ord::get_db_tech]
  set layers [lmap layer [$tech getLayers] {$layer getName}]
  set channel [open $::out/$label.nets.csv w]
  puts $channel "net,type,fanout,pin_cap,wire_cap,wire_res,[join $layers ,]"
  set count 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$db_net getITermCount] + [$db_net getBTermCount] < 2} {
      continue
    }
    set layer_lengths {}
    if {$lengths eq "detailed" && [$db_net getWire] ne "NULL"} {
      set layer_lengths [drt::route_layer_lengths [$db_net getWire]]
    } elseif {$lengths eq "global"} {
      set layer_lengths [grt::route_layer_lengths $db_net]
    }
    set row {}
    set index 0
    foreach layer [$tech getLayers] {
      set length [lindex $layer_lengths $index]
      if {$length eq ""} {
        set length 0
      } elseif {[$layer getRoutingLevel] > 0} {
        set length [format %.2f [ord::dbu_to_microns $length]]
      }
      lappend row $length
      incr index
    }
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    puts $channel [format "%s,%s,%d,%.4e,%.4e,%.4e,%s" [get_full_name $net] [string tolower $type] $fanout \
      [$net pin_capacitance $::slow max] [$net wire_capacitance $::slow max] \
      [rsz::sum_parasitic_network_resist $net] [join $row ,]]
    incr count
  }
  close $channel
  puts "rc_correlation: $label $count nets written"
}

# Report each listed path in JSON
proc write_paths {label} {
  set channel [open $::env(CORR_PATHS)]
  set paths [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  set number 0
  foreach path $paths {
    set through {}
    foreach pin [lrange $path 1 end-1] {
      lappend through -through [pin_of $pin]
    }
    report_checks -path_delay max -scenes slow -from [pin_of [lindex $path 0]] {*}$through \
      -to [pin_of [lindex $path end]] -format json -fields {capacitance slew net fanout} -digits 4 \
      > $::out/$label.path$number.json
    incr number
  }
  puts "rc_correlation: $label $number paths written"
}

# Read the design and its constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CORR_ODB) $::env(CORR_SDC)
source $::env(FSC_SDC)
if {![info exists ::env(CORR_IDEAL_CLOCKS)] || !$::env(CORR_IDEAL_CLOCKS)} {
  set_propagated_clock [all_clocks]
}
set slow [sta::find_scene slow]

# Time the extracted wires and list the worst paths
# The constraints set loads, and a load set after a SPEF is timed wrongly until the
# SPEF is read again, so the SPEF is read once more after them.
if {$view eq "extracted"} {
  foreach {corner file} $::env(CORR_SPEF) {
    read_spef -corner $corner $file
  }
  source $::env(FSC_SDC)
  set_propagated_clock [all_clocks]
  foreach {corner file} $::env(CORR_SPEF) {
    read_spef -corner $corner $file
  }
  report_setup extracted

  set ends [find_timing_paths -path_delay max -scenes $slow -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  set channel [open $::env(CORR_PATHS) w]
  foreach end [lrange $ends 0 19] {
    set start [get_full_name [get_property $end startpoint]]
    set pins [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
    set pins [lrange $pins [lsearch -exact $pins $start] end]
    puts $channel [list {*}$pins]
  }
  close $channel
  write_paths extracted
  write_nets extracted detailed
  exit
}

# Estimate from placement
estimate_parasitics -placement
report_setup placement
write_paths placement
write_nets placement none
if {$view eq "placement"} {
  exit
}

# Estimate from the global routes
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_setup global_route
write_paths global_route
write_nets global_route global

# Setup and hold repair at one corner after the tree

# Report setup and hold, with the head link and SRAM paths apart
proc worst_pin_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc worst_path_slack {kind args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_tree_timing {label} {
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "cts_corner: %s: setup WNS %.3f TNS %.3f ns, hold WNS %.3f ns at %d endpoints below 0" $label \
    [worst_path_slack max] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [worst_path_slack min] $hold_misses]
  puts [format "cts_corner: %s: head_clk_div hold %.3f ns at data pins, removal %.3f ns at reset pins" $label \
    [worst_pin_slack [all_registers -clock head_clk_div -data_pins] min] \
    [worst_pin_slack [all_registers -clock head_clk_div -async_pins] min]]
  puts [format "cts_corner: %s: SRAM read setup %.3f ns, hold at the SRAM inputs %.3f ns" $label \
    [worst_path_slack max -from $srams] [worst_path_slack min -to $srams]]

  # The flow's constraints leave the head_data hold check to flow/post_cts.tcl, since a
  # session with both corners mixes them there. With one corner it is read as sign-off
  # reads it.
  set outputs [get_ports {head_data[*]}]
  unset_path_exceptions -hold -to $outputs
  puts [format "cts_corner: %s: head_data output hold %.3f ns, setup %.3f ns" $label \
    [worst_path_slack min -to $outputs] [worst_path_slack max -to $outputs]]
  set_false_path -hold -to $outputs
}

# Read the tree with one corner's views
# The Makefile runs this script once for each corner, with CORNERS naming that corner
# alone. With slow and fast loaded in one session, head_clk_div took the slow corner's
# latency up to its divider at the fast corner too, so hold repair saw misses of up to
# 2.36 ns on the head link that neither corner has alone.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "cts_corner: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
load_design 4_cts.odb 4_cts.sdc
source $::env(FSC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
source flow/repair.tcl
report_tree_timing "$corner, before hold repair"

# Report the clock pin slew at the typical corner
# The limit is sign-off's 150 ps at register and SRAM clock pins.
if {$corner eq "typ"} {
  set pins [all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend pins $pin
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > 0.150} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "cts_corner: typ: %d clock pins, %d over 150 ps, worst %.1f ps at %s" [llength $pins] $over \
    [expr {$worst * 1000}] $worst_pin]
  exit
}

# Delay the head_data pads that keep less than the hold margin
# The flow's constraints leave this check out of repair, and repair_timing -hold left it
# at 0.001 ns at the fast corner when it was let in. With one corner loaded it is read
# as sign-off reads it, so each pad short of the margin takes one more delay cell.
set outputs [get_ports {head_data[*]}]
unset_path_exceptions -hold -to $outputs
set margin $::env(HOLD_SLACK_MARGIN)
set delayed 0
foreach port $outputs {
  if {[worst_path_slack min -to $port] >= $margin} {
    continue
  }
  regexp {\[([0-9]+)\]} [get_name $port] match bit
  set pad_input [get_pins u_pad_head_data$bit/c2p]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pad_input]] \
    -load_pins $pad_input -buffer_name head_data_hold$bit -net_name head_data_hold$bit
  incr delayed
}
if {$delayed > 0} {
  set_dont_touch [get_cells head_data_hold*]
  estimate_parasitics -placement
}
puts [format "cts_corner: %s: %d head_data pads delayed, output hold now %.3f ns" $corner $delayed \
  [worst_path_slack min -to $outputs]]
set_false_path -hold -to $outputs

# Repair setup at the slow corner, then hold
if {$corner eq "slow"} {
  repair_setup_in_two_passes
  report_tree_timing "slow, after setup repair"
}
repair_hold_at_one_corner
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree_timing "$corner, after hold repair"
write_db $::env(RESULTS_DIR)/4_cts.odb

# Timing repair on global-route parasitics

# Read and route the design again
# ORFS's own repair at this step reroutes the repaired nets incrementally, which left
# overflow in gcells of no capacity, and run as its POST_GLOBAL_ROUTE_TCL the same repair
# stopped with EST-0104. This session reads ORFS's result, repairs it, and routes the
# whole design again.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "grt_repair: CORNERS must name one corner, not '$::env(CORNERS)'"
}
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# Share tie cells
# On r48's global routes 617 of 905 single-load ties had another of their kind within
# 20 um, 4,478 um2 in all (0.12 points of utilization). This comes before the first
# estimate of parasitics: after one, the removed nets stopped repair_design with
# EST-0104.
source flow/tie_share.tcl
global_route -start_incremental
share_ties 20 8
global_route -end_incremental -allow_congestion

source $::env(FSC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
puts "grt_repair: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair slew, capacitance and fanout, then setup, in rounds on the routes
# Hold is left to the tree stage before and the ECO after: its repair here took 14
# minutes on the global-route parasitics for 53 buffers.
# A repair times the nets it changes from placement, as straight Steiner trees. Nets that
# cross the wall of line buffer macros detour round its ends once routed, up to about
# 1,600 um, when the 80 um channel between the two line buffers is full: in run r47 the
# repair read -0.236 ns, and the route after it -1.263 ns at u_phase.position[30],
# whose flop drove 0.409 pF round u_line_buffer1. On r47's database a second repair on
# those routes, routed again in full, read -5.025 ns, since the new route sent other
# nets round the wall. So the nets that a round changes, and only those, are routed
# again incrementally, and the next round repairs on their routes, until setup is met
# or a round gains less than 10 ps. On r47's database the first such round read
# -0.652 ns, the second -1.244 ns, and the stage ended at -0.576 ns.
set max_rounds 4
if {[info exists ::env(GRT_REPAIR_ROUNDS)]} {
  set max_rounds $::env(GRT_REPAIR_ROUNDS)
}
source flow/repair.tcl
set previous_wns [sta::worst_slack -max]
for {set round 1} {$round <= $max_rounds} {incr round} {
  repair_design_helper
  repair_setup_in_two_passes -global_routing

  # Legalize the new cells and route the changed nets
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
  set wns [sta::worst_slack -max]
  puts [format "grt_repair: round %d routed, worst setup slack %.3f ns (%.3f ns before the round)" \
    $round $wns $previous_wns]
  report_worst_slack -min -digits 3
  report_tns -digits 3
  if {$wns >= 0.0 || $wns < $previous_wns + 0.010} {
    break
  }
  set previous_wns $wns
}

# Guard the gates that the router can leave exposed
# r13's 15 antenna nets after detailed routing were all within the limit on their
# global routes, where the driver's diffusion counted. Rated without it, each was
# over 178 against the limit of 200, so every gate over 140 gets a diode beside it.
# The nets of the new diodes are routed incrementally too, and this route must end
# without overflow. If it cannot, the whole design is routed again.
source flow/antenna_guard.tcl
check_antennas -verbose -report_file $::env(REPORTS_DIR)/grt_antennas_guides.log
global_route -start_incremental
antenna_guard $::env(REPORTS_DIR)/grt_antennas_guides.log 30 antenna_guard
file delete $::env(REPORTS_DIR)/grt_antennas_guides.log
if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_guard.rpt} message]} {
  puts "grt_repair: the incremental route after the guard stopped ($message), so the whole design is routed again"
  source $::env(FASTROUTE_TCL)
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_guard.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# Repair the antennas left on the new routes
# Diodes only, since r13's router undid the layer changes that the repair had made on
# two nets.
repair_antennas -diode_only -ratio_margin 20 -iterations 5
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "grt_repair: $antennas nets break the antenna rules on the global routes"
write_guides $::env(RESULTS_DIR)/route.guide

# Report the repaired timing
estimate_parasitics -global_routing
puts "grt_repair: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# Write the repaired database in place of ORFS's
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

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

# Repair slew, capacitance and fanout, then setup
# Hold is left to the tree stage before and the ECO after: its repair here took 14
# minutes on the global-route parasitics for 53 buffers.
repair_design_helper
source flow/repair.tcl
repair_setup_in_two_passes -global_routing

# Legalize the new cells
detailed_placement
check_placement -verbose

# Route the repaired netlist again
# This route only rates the gates for the antenna guard. The route after the guard
# routes the whole design once more and must end without overflow, so this one may
# leave some: in run r21 it left one gcell over the corner of u_line_buffer0, which the
# route after the guard cleared.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# Guard the gates that the router can leave exposed
# r13's 15 antenna nets after detailed routing were all within the limit on their
# global routes, where the driver's diffusion counted. Rated without it, each was
# over 178 against the limit of 200, so every gate over 140 gets a diode beside it.
source flow/antenna_guard.tcl
check_antennas -verbose -report_file $::env(REPORTS_DIR)/grt_antennas_guides.log
antenna_guard $::env(REPORTS_DIR)/grt_antennas_guides.log 30 antenna_guard
file delete $::env(REPORTS_DIR)/grt_antennas_guides.log
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_guard.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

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

# Setup and hold on the global routes, one corner a session

# The global-route stage repairs and reports with both corners loaded. There, the
# forwarded clock head_clk reaches its pad with the other corner's delays: at the slow
# corner head_data's capture edge comes early and the odd bits read about -3 ns of
# setup, and at the fast corner head_data's reset pins read about -2.3 ns of removal
# (run record r40). This report loads the corner of REPORT_CORNER alone, which ORFS's
# run target does with CORNERS set to it, and times the database on its global routes.
source $::env(SCRIPTS_DIR)/util.tcl
source scripts/grt_session.tcl
grt_session report_grt_corners $::env(REPORT_CORNER)

puts "report_grt_corners: $::env(REPORT_CORNER) corner alone"
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout}

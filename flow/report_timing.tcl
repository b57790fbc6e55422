# Timing report of a placed or routed database

# Runs through ORFS's run target, which gives the corners and libraries. Reads
# REPORT_ODB with the mode's constraints REPORT_SDC, estimates wire parasitics from
# placement, and prints setup and hold slack at each corner with the worst paths.
# Clocks are ideal unless REPORT_TREE is 1, for a database with its clock tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)} {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "report_timing: $::env(REPORT_ODB) with $::env(REPORT_SDC)"

# summary over both corners
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# worst endpoints at each corner, one path each
foreach corner $::env(CORNERS) {
  puts "report_timing: setup at $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 25 -endpoint_path_count 1 -format end
  puts "report_timing: hold at $corner"
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format end
}

# the worst setup path in full
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout}

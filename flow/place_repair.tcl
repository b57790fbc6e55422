# Setup repair at placement

# Take the flow's layer RC again
# ORFS's detailed placement sources the platform's RC after it loads the design.
source $::env(LAYER_PARASITICS_FILE)

# Repair setup against ideal clocks, so that the clock tree is built on logic that
# nearly meets the period.
source flow/repair.tcl
repair_setup_in_two_passes

# Legalize the repaired cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns

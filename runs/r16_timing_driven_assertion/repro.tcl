# Timing-driven slack update on the floorplan

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc [file dirname [info script]]/repro.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Place the cells roughly, with the placer's initial step only.
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
puts "repro: initial placement done"

# Keep the resizer off the divider's output net in the control run.
if {[info exists ::env(REPRO_KEEP_TOGGLE)] && $::env(REPRO_KEEP_TOGGLE)} {
  set_dont_touch [get_nets u_core.head_toggle]
  puts "repro: u_core.head_toggle is dont_touch"
}

# Run the slack update of a kept timing-driven iteration.
puts "repro: repair_design, rebuffering and required times"
rsz::resize_slack_preamble
rsz::find_resize_slacks
puts "repro: slack update finished, [llength [rsz::resize_worst_slack_nets]] worst nets"

# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_util.tcl
source flow/repair.tcl
source flow/antenna_guard.tcl

# Check the inputs
foreach name {ECO_PASS ECO_ODB_IN ECO_SDC_IN ECO_ODB_OUT ECO_SDC_OUT ECO_WORK FSC_SDC RCX_RULES} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco: $name is not set"
  }
}
foreach name {ECO_ODB_IN ECO_SDC_IN FSC_SDC RCX_RULES} {
  if {![file readable $::env($name)]} {
    error "eco: $name $::env($name) cannot be read"
  }
}
file mkdir $::env(ECO_WORK)
set eco_start [clock seconds]

# Choose the pass
# Each pass loads one corner, since with both loaded head_clk_div takes the slow
# corner's latency up to its divider at the fast corner too, and the staggered head_data
# outputs read false setup misses. The setup pass repairs the electrical limits and setup
# at the slow corner and legalizes without routing. The hold pass repairs hold and then
# routes every changed net.
set pass $::env(ECO_PASS)
if {$pass ni {setup hold}} {
  error "eco: ECO_PASS must be setup or hold, not '$pass'"
}
if {[llength $::env(CORNERS)] != 1} {
  error "eco: a pass loads one corner, not '$::env(CORNERS)'"
}
set checks [dict get {setup max hold min} $pass]
puts "eco: $pass pass at $::env(CORNERS)"

# Read the routed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set unrouted [eco_check_routed [expr {$pass eq "hold"}]]
eco_check_names
lassign [eco_number_diodes] diodes renamed
puts "eco: $renamed of $diodes ANTENNA_ diodes renamed to close gaps in their numbering"
eco_step "read $::env(ECO_ODB_IN)"

# Time the extracted design
# A set_load that comes after a SPEF is timed wrongly until the SPEF is read again, so
# the parasitics are read a second time after the constraints.
set spefs [eco_extract before $::env(ECO_ODB_IN)]
eco_read_spefs $spefs
source $::env(FSC_SDC)
set_propagated_clock [all_clocks]
eco_read_spefs $spefs
eco_step "extracted and constrained"
set before [eco_report_slack before]
set electrical_before [eco_report_electrical before]

# Count antenna violations
set antennas_before [check_antennas -report_file $::env(ECO_WORK)/eco_antennas_before.rpt]
puts "eco: $antennas_before nets break the antenna rules before the ECO"

# Copy the design unchanged when the pass has nothing to do
# The setup pass judges setup, the electrical limits and the antennas, and the hold pass
# hold, setup at its own corner, the nets that the setup pass left without wires and
# the nets over the slew or capacitance limit that a cell or an SRAM drives.
set setup_fails [eco_fails $before max]
if {$pass eq "setup"} {
  set clean [expr {!$setup_fails && [tcl::mathop::+ {*}$electrical_before] == 0 && $antennas_before == 0}]
} else {
  set repairable [eco_repairable_nets]
  puts "eco: [dict size $repairable] nets over the slew or capacitance limit that the pass may repair"
  set clean [expr {!$setup_fails && ![eco_fails $before min] && $unrouted == 0 && [dict size $repairable] == 0}]
}
if {$clean} {
  puts "eco: nothing for the $pass pass to repair, $::env(ECO_ODB_IN) copied unchanged"
  eco_copy ECO_ODB_IN ECO_ODB_OUT
  eco_copy ECO_SDC_IN ECO_SDC_OUT
  eco_step "done"
  exit
}

# Take the fill out
# Decap and fill go back in ahead of detailed routing, as in the route stage, so
# every free site is open to the repair and to legalization.
set fillers [eco_count_fillers]
remove_fillers
puts "eco: $fillers decap and fill cells removed"
set placement_before [eco_placement]
set nets_before [eco_net_pins]

# Put diodes on the routed nets that break the antenna rules
# Their nets gain a pin, so they are routed again with the repaired nets below.
if {$antennas_before > 0} {
  repair_antennas -iterations 1
  eco_step "diodes put on $antennas_before antenna nets"
}

# Repair slew, capacitance and fanout, then setup
# A hold pass repairs setup too when it fails at its corner. In r24 the fast pass's
# hold buffers and routes, judged at the fast corner alone, took the slow corner's
# setup from +0.062 ns to -1.243 ns, through a fanout buffer of u_phase that its
# routes had lengthened.
# A hold pass sizes cells only, and leaves repair_design out. In r25 the first slow
# pass's buffering, judged on placement estimates, read -0.951 ns once routed, and
# repair_design split nets whose guard diodes counted towards the fanout limit,
# which left six diodes on the driver's side, far from any gate and unrouted.
if {$pass eq "hold" && $setup_fails} {
  eco_repair eco_buffer_long_nets sg13g2_buf_4
  eco_repair repair_timing_helper -setup -sequence sizeup,swap
  eco_step "setup repaired by sizing"
} elseif {$pass eq "setup"} {
  eco_repair repair_design_helper
  eco_repair eco_buffer_long_nets sg13g2_buf_4
  eco_repair repair_timing_helper -setup
  # The repair estimates the nets it changes from placement, and in r12 it strung 47
  # sg13g2_buf_1 rebuffer cells ahead of u_phase.spare[1], which sign-off then read at
  # -3.47 ns on the extracted wires. Chains of four or more are stripped and setup is
  # repaired again without new buffers.
  set chained [rebuffer_chains 4]
  puts "eco: [llength $chained] rebuffer cells in chains of four or more removed"
  if {[llength $chained] > 0} {
    eco_repair remove_buffers {*}$chained
  }
  eco_repair repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
  eco_step "setup repaired"
}

# Repair hold at the one corner loaded
# The nets that the setup pass changed have no wires yet and are timed without them,
# which reads their hold short, never long.
if {$pass eq "hold"} {
  eco_repair repair_hold_at_one_corner
  eco_step "hold repaired"

  # Delay the input pads that still miss hold
  # Each new cell's net is timed without wire until the ECO's extraction after routing.
  source flow/input_hold.tcl
  eco_repair delay_input_hold 0.05 sg13g2_dlygate4sd3_1 0.6 4 {}
  eco_step "input pads delayed"

  # Mend hold endpoints that repair left
  # repair_timing -hold can end with a few endpoints still short (RSZ-0064). Each of
  # those gets a delay cell ahead of it when its setup slack can pay for one. Once
  # eco_repair has run, every net is timed from placement, so the extracted wires are
  # read again first and the mend judges the nets that the repair left alone on them.
  # In r49 the fast pass's repair read +0.050 ns from placement and its route -0.146 ns
  # at the scan-in of u_recip.normalized[4] and -0.066 ns at image FIFO clock gates,
  # the figures that the extracted wires had shown before the pass. On r49's fast-pass
  # database this mend found 11 such endpoints and left +0.009 ns.
  eco_read_spefs $spefs
  eco_mend_hold
  eco_step "hold endpoints mended"

  # Mend the slew and capacitance that earlier routing broke
  eco_repair eco_mend_electrical $repairable
  eco_step "electrical limits mended"
}

# Remove diodes that a repair left away from every gate of their net
# Only the setup pass buffers nets, and it routes nothing in its own session. In r27
# the fast pass dropped one diode, and repair_antennas later in that session stopped
# openroad with a segmentation fault in grt::RepairAntennas::setDiodeLoc.
if {$pass eq "setup"} {
  set strays [eco_drop_stray_diodes 50]
  puts "eco: $strays diodes removed, 50 um or more from every gate of their net"
  set unloaded [eco_drop_unloaded_buffers]
  puts "eco: $unloaded buffers and inverters that drove nothing removed"
}

# Legalize the new and resized cells
set locked [eco_lock_unchanged $placement_before]
puts "eco: [llength $locked] unchanged cells locked"
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_step "legalized"

# Remove the wires of the changed nets
set changed [eco_changed_nets $nets_before]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets with changed pins, their wires removed"

# End the setup pass
# The hold pass reads this database and routes its nets with its own.
if {$pass eq "setup"} {
  eco_report_slack repaired
  write_db $::env(ECO_ODB_OUT)
  eco_copy ECO_SDC_IN ECO_SDC_OUT
  eco_step "written $::env(ECO_ODB_OUT) without the wires of [llength $changed] nets"
  exit
}

# Route globally every net without a wire
# global_route passes over the nets that keep their detailed routes, so it routes
# exactly the nets whose wires were removed and gives each of them new guides. An
# incremental global route after the repair rerouted only the nets whose cells then
# moved, and left the repair's new nets without guides.
source $::env(FASTROUTE_TCL)
log_cmd global_route -verbose
eco_check_guided
eco_step "global route"

# Guard the nets to be routed against antennas, and route those nets again
# The same rating as at the global-route stage. r13's ECO left 68 nets over the
# antenna ratio after its detailed route, and two repair rounds took 68 minutes.
set guards [eco_guard_antennas 30]
if {$guards > 0} {
  log_cmd global_route -verbose
  eco_check_guided
}
eco_step "$guards antenna guard diodes placed"

# Put decap and fill back
source $::env(PRE_DETAIL_ROUTE_TCL)
eco_step "decap placed"

# Route in detail, then check the antennas
set violations [eco_detailed_route]
eco_step "detailed route"
set antennas [eco_check_antennas]
set violations [drt::detailed_route_num_drvs]
eco_step "antennas checked"

# Fill what routing left and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_check_routed
eco_step "filled"

# Write the result, or keep it aside when routing is not clean
set result $::env(ECO_ODB_OUT)
if {$violations > 0} {
  set result [file rootname $::env(ECO_ODB_OUT)]-failed.odb
}
write_db $result
eco_step "written $result"

# Time the repaired design
set spefs [eco_extract after $result]
eco_read_spefs $spefs
set after [eco_report_slack after]
eco_report_change $before $after
set electrical_after [eco_report_electrical after]
puts "eco: slew, capacitance and fanout violations [join $electrical_before /] before, [join $electrical_after /] after"
if {[eco_fails $after {max min}]} {
  puts "eco: setup or hold still fails at $::env(CORNERS) after the ECO"
} else {
  puts "eco: setup and hold met at $::env(CORNERS) after the ECO"
}
puts "eco: $violations routing violations and $antennas antenna violations after detailed route"

# Stop on routing violations
# Antenna violations that the repair leaves are reported, and judged at sign-off.
if {$violations > 0} {
  error "eco: detailed route ended with $violations violations, design written to $result"
}
eco_copy ECO_SDC_IN ECO_SDC_OUT
eco_step "done"

# Margin passes on the routed design

# The ECO stage repairs setup and hold to 0 ns. The setup pass here, at the slow corner,
# sizes the cells of the paths that stand below a setup target, with no new buffer, and
# takes back area by sharing tie cells over a longer reach than the global-route stage.
# The hold pass, at the fast corner, delays the endpoints that stand below a hold
# target. Both judge the extracted wires, legalize, and remove the wires of every
# changed net without routing them: the hold pass of flow/eco.tcl that follows routes
# those nets, as after the ECO stage's own setup pass. That pass's own hold repair
# judges from placement the nets it has not changed too, where the hold of r49's
# image pads read +0.050 ns against +0.008 ns extracted, so it cannot stand in for the
# hold pass here.

source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_util.tcl
source flow/tie_share.tcl

# Put a delay cell ahead of each register or macro pin below the hold target
# As eco_mend_hold in flow/eco_util.tcl, with the target in place of 0 ns: the cell
# costs about 1 ns at the slow corner, so a pin needs 1.5 ns of setup slack to take one.
# Ports and the pins that input pads reach are left to delay_input_hold.
proc margin_mend_hold {target} {
  set delay_cell sg13g2_dlygate4sd3_1
  set setup_needed 1.5
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set pin [get_property $path endpoint]
    dict set endpoints [get_full_name $pin] [list $pin [get_property $path slack]]
  }
  set mended 0
  set left 0
  dict for {name entry} $endpoints {
    lassign $entry pin slack
    set setup [get_property $pin slack_max]
    if {[get_property $pin is_port] || $setup < $setup_needed} {
      puts [format "eco_margin: hold %.3f ns at %s left, setup slack %.3f ns" $slack $name $setup]
      incr left
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
      -buffer_name margin_hold_delay$mended -net_name margin_hold_delayed$mended
    incr mended
  }
  puts "eco_margin: [dict size $endpoints] hold endpoints below $target ns from a register, $mended given a $delay_cell, $left left"
}

# Check the inputs
if {![env_var_exists_and_non_empty MARGIN_PASS] || $::env(MARGIN_PASS) ni {setup hold}} {
  error "eco_margin: MARGIN_PASS must be setup or hold"
}
set pass $::env(MARGIN_PASS)
set names [dict get {setup {MARGIN_ODB MARGIN_MARKERS MARGIN_SETUP_TARGET MARGIN_TIE_REACH}
  hold {MARGIN_HOLD_TARGET}} $pass]
foreach name [list ECO_ODB_IN ECO_SDC_IN ECO_ODB_OUT ECO_SDC_OUT ECO_WORK FSC_SDC RCX_RULES {*}$names] {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco_margin: $name is not set"
  }
}
foreach name [list ECO_SDC_IN FSC_SDC RCX_RULES [dict get {setup MARGIN_ODB hold ECO_ODB_IN} $pass]] {
  if {![file readable $::env($name)]} {
    error "eco_margin: $name $::env($name) cannot be read"
  }
}
set corner [dict get {setup slow hold fast} $pass]
if {$::env(CORNERS) ne $corner} {
  error "eco_margin: the $pass pass loads the $corner corner alone, not '$::env(CORNERS)'"
}
set target $::env([dict get {setup MARGIN_SETUP_TARGET hold MARGIN_HOLD_TARGET} $pass])
if {![string is double -strict $target] || $target <= 0.0} {
  error "eco_margin: the $pass target must be a positive time in ns, not '$target'"
}
file mkdir $::env(ECO_WORK)
set eco_start [clock seconds]

# Start from the ECO stage's own database
if {$pass eq "setup"} {
# The ECO stage writes MARGIN_ODB, and the last pass of this stage writes over it, as the
# skew stage after it does, since the finish stage reads that file. The ECO stage's
# database is kept as ECO_ODB_IN, and is read again when MARGIN_ODB holds the result of
# this stage or of the skew stage, which the first and second of MARGIN_MARKERS name.
set current [lindex [exec sha256sum $::env(MARGIN_ODB)] 0]
set later {}
foreach marker $::env(MARGIN_MARKERS) {
  if {[file readable $marker]} {
    set channel [open $marker]
    lappend later [string trim [read $channel]]
    close $channel
  }
}
if {$current in $later && [file readable $::env(ECO_ODB_IN)]} {
  puts "eco_margin: $::env(MARGIN_ODB) is a later stage's result, $::env(ECO_ODB_IN) read instead"
} else {
  file copy -force $::env(MARGIN_ODB) $::env(ECO_ODB_IN)
  puts "eco_margin: $::env(MARGIN_ODB) kept as $::env(ECO_ODB_IN)"
}
file delete [lindex $::env(MARGIN_MARKERS) 0]
}
puts "eco_margin: $pass target $target ns at $::env(CORNERS)"

# Read the routed design and time it on its extracted wires
# The hold pass reads the setup pass's database, whose changed nets have no wires yet
# and are timed without them.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB_IN)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
eco_check_routed [expr {$pass eq "hold"}]
eco_check_names
set spefs [eco_extract margin_$pass $::env(ECO_ODB_IN)]
eco_read_spefs $spefs
source $::env(FSC_SDC)
set_propagated_clock [all_clocks]
eco_read_spefs $spefs
eco_step "extracted and constrained"
eco_report_slack margin_${pass}_before
set check [dict get {setup max hold min} $pass]
set short [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
puts "eco_margin: [llength $short] $pass endpoints below $target ns"
foreach path $short {
  puts [format "eco_margin: %s %.3f ns at %s from %s" $pass [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# Take the fill out, as the ECO stage does, so that resized and new cells can be legalized
set fillers [eco_count_fillers]
remove_fillers
puts "eco_margin: $fillers decap and fill cells removed"
set placement_before [eco_placement]
set nets_before [eco_net_pins]
set area_before [rsz::design_area]

if {$pass eq "setup"} {
  # Size the cells of the short paths
  # Sizing alone: a new buffer is timed from placement until it is routed, and in r12
  # the setup pass's rebuffer chains read -3.47 ns on the extracted wires.
  if {[llength $short] > 0} {
    set ::env(SETUP_SLACK_MARGIN) $target
    eco_repair repair_timing_helper -setup -sequence sizeup,swap
    eco_step "setup sized to the target"
  }
  set area_repaired [rsz::design_area]

  # Share the ties that the global-route stage left with one load each
  share_ties $::env(MARGIN_TIE_REACH) 8
} else {
  # Delay the loads of input pads that stand below the target
  # Each new cell's net has no parasitics until the next extraction, so the cells are
  # judged without wire, as in the ECO stage's hold passes.
  source flow/input_hold.tcl
  delay_input_hold $target sg13g2_dlygate4sd3_1 0.6 4 {}
  eco_step "input pads delayed"

  # Delay the other endpoints below the target that have the setup slack for a cell
  margin_mend_hold $target
  eco_step "hold endpoints delayed"
  set area_repaired [rsz::design_area]
}
set area_after [rsz::design_area]
puts [format "eco_margin: design area %.1f um2 before, %+.1f um2 by the %s repair, %+.1f um2 by tie sharing" \
  [expr {$area_before * 1e12}] [expr {($area_repaired - $area_before) * 1e12}] $pass \
  [expr {($area_after - $area_repaired) * 1e12}]]

# Legalize the resized and new cells
set locked [eco_lock_unchanged $placement_before]
puts "eco_margin: [llength $locked] unchanged cells locked"
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_step "legalized"

# Remove the wires of the changed nets, for the hold pass of flow/eco.tcl to route
set changed [eco_changed_nets $nets_before]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_margin: [llength $changed] nets with changed pins, their wires removed"
eco_report_slack margin_${pass}_after
write_db $::env(ECO_ODB_OUT)
eco_copy ECO_SDC_IN ECO_SDC_OUT
eco_step "written $::env(ECO_ODB_OUT) without the wires of [llength $changed] nets"

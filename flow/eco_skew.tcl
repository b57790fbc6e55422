# Clock skew ECO on the routed design

source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_util.tcl

# Check the inputs
foreach name {SKEW_ODB SKEW_ODB_KEPT SKEW_MARKER ECO_WORK PRE_DETAIL_ROUTE_TCL FILL_CELLS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco_skew: $name is not set"
  }
}
if {![info exists ::env(SKEW_EARLY)]} {
  error "eco_skew: SKEW_EARLY is not set"
}
if {![file readable $::env(SKEW_ODB)]} {
  error "eco_skew: SKEW_ODB $::env(SKEW_ODB) cannot be read"
}
file mkdir $::env(ECO_WORK)
set eco_start [clock seconds]

# Start from the ECO's own database
# The ECO writes SKEW_ODB, and this stage writes its result over it, since the finish
# stage reads that file. The ECO's database is kept as SKEW_ODB_KEPT, and is read again
# when SKEW_ODB is this stage's own earlier result, which SKEW_MARKER identifies.
set current [lindex [exec sha256sum $::env(SKEW_ODB)] 0]
set earlier ""
if {[file readable $::env(SKEW_MARKER)]} {
  set channel [open $::env(SKEW_MARKER)]
  set earlier [string trim [read $channel]]
  close $channel
}
if {$current eq $earlier && [file readable $::env(SKEW_ODB_KEPT)]} {
  puts "eco_skew: $::env(SKEW_ODB) is this stage's earlier result, $::env(SKEW_ODB_KEPT) read instead"
} else {
  file copy -force $::env(SKEW_ODB) $::env(SKEW_ODB_KEPT)
}
file delete $::env(SKEW_MARKER)

# Keep the ECO's database when no offset is designed
if {[llength $::env(SKEW_EARLY)] == 0} {
  file copy -force $::env(SKEW_ODB_KEPT) $::env(SKEW_ODB)
  set channel [open $::env(SKEW_MARKER) w]
  puts $channel [lindex [exec sha256sum $::env(SKEW_ODB)] 0]
  close $channel
  puts "eco_skew: no designed clock offset, the ECO's database kept as $::env(SKEW_ODB)"
  exit
}

# Read the routed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(SKEW_ODB_KEPT)
source $::env(LAYER_PARASITICS_FILE)
eco_check_routed
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_skew: net [$net getName] has no driver"
}

# Take one leaf delay buffer out ahead of each early register
# The specification's designed offsets name the registers, as base/bit. The buffer
# that drives the register's leaf net goes, and the buffer ahead of it drives the leaf
# net itself, so every register on that net is clocked one buffer earlier.
foreach register $::env(SKEW_EARLY) {
  lassign [split $register /] base bit
  set prefix "$base\[$bit\]"
  set escaped "$base\\\[$bit\\\]"
  set inst ""
  foreach candidate [$block getInsts] {
    set name [$candidate getName]
    if {[string first $prefix $name] == 0 || [string first $escaped $name] == 0} {
      set inst $candidate
      break
    }
  }
  if {$inst eq ""} {
    error "eco_skew: no register $prefix"
  }
  set leaf [[$inst findITerm CLK] getNet]
  set buffer [[net_driver $leaf] getInst]
  if {![string match leaf_delay_* [$buffer getName]]} {
    error "eco_skew: [$inst getName] is clocked by [$buffer getName], not by a leaf delay buffer"
  }
  set feed [[$buffer findITerm A] getNet]
  if {[$feed getITermCount] != 2} {
    error "eco_skew: [$feed getName] ahead of [$buffer getName] has other loads"
  }
  set upstream [net_driver $feed]
  set loads [expr {[$leaf getITermCount] - 1}]
  puts "eco_skew: [$buffer getName] taken out, [[$upstream getInst] getName] now drives [$leaf getName] ($loads clock pins, [$inst getName] among them)"
  $upstream disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $feed
  $upstream connect $leaf
  if {[$leaf getWire] ne "NULL"} {
    odb::dbWire_destroy [$leaf getWire]
  }
}
eco_step "leaf delay buffers taken out"

# Put decap in the freed sites
# A removed buffer leaves free sites, which the fill step after routing would fill with
# fill cells alone. The route stage's decap step fills them with decap first, as the
# timing ECO does.
source $::env(PRE_DETAIL_ROUTE_TCL)
eco_step "decap placed"

# Route the changed leaf nets
source $::env(FASTROUTE_TCL)
log_cmd global_route -verbose
eco_check_guided
set violations [eco_detailed_route]
eco_step "detailed route"
set antennas [check_antennas -report_file $::env(ECO_WORK)/eco_skew_antennas.rpt]

# Fill what is left and check the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_check_routed
puts "eco_skew: $violations routing violations and $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  write_db [file rootname $::env(SKEW_ODB_KEPT)]-skew-failed.odb
  error "eco_skew: $violations routing violations and $antennas antenna violations, design not written"
}
write_db $::env(SKEW_ODB)
set channel [open $::env(SKEW_MARKER) w]
puts $channel [lindex [exec sha256sum $::env(SKEW_ODB)] 0]
close $channel
eco_step "written $::env(SKEW_ODB)"

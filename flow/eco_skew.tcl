# Clock tree ECO on the routed design

source $::env(SCRIPTS_DIR)/util.tcl
source flow/eco_util.tcl
source flow/repair.tcl
source flow/antenna_guard.tcl

# Check the inputs
foreach name {SKEW_ODB SKEW_ODB_KEPT SKEW_ODB_OUT SKEW_MARKER ECO_WORK PRE_DETAIL_ROUTE_TCL FILL_CELLS
    FASTROUTE_TCL} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco_skew: $name is not set"
  }
}
foreach name {SKEW_EARLY SKEW_RESIZE SKEW_REGROUP} {
  if {![info exists ::env($name)]} {
    error "eco_skew: $name is not set"
  }
}
if {![file readable $::env(SKEW_ODB)]} {
  error "eco_skew: SKEW_ODB $::env(SKEW_ODB) cannot be read"
}
file mkdir $::env(ECO_WORK)
set eco_start [clock seconds]

# Start from the margin stage's database
# The margin stage writes SKEW_ODB, and the last pass of this stage writes its result
# over it, since the finish stage reads that file. The margin stage's database is kept as
# SKEW_ODB_KEPT, and is read again when SKEW_ODB is this stage's own earlier result,
# which SKEW_MARKER identifies.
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
set sdc_in [file rootname $::env(SKEW_ODB)].sdc
set sdc_out [file rootname $::env(SKEW_ODB_OUT)].sdc

# Keep the margin stage's database when no tree change is designed
if {[llength $::env(SKEW_EARLY)] + [llength $::env(SKEW_RESIZE)] + [llength $::env(SKEW_REGROUP)] == 0} {
  file copy -force $::env(SKEW_ODB_KEPT) $::env(SKEW_ODB_OUT)
  file copy -force $sdc_in $sdc_out
  puts "eco_skew: no tree change designed, $::env(SKEW_ODB_KEPT) copied to $::env(SKEW_ODB_OUT)"
  exit
}

# Read the routed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(SKEW_ODB_KEPT)
source $::env(LAYER_PARASITICS_FILE)
eco_check_routed
eco_check_names
set block [ord::get_db_block]
remove_fillers
set placement_before [eco_placement]
set nets_before [eco_net_pins]
eco_step "read $::env(SKEW_ODB_KEPT), decap and fill taken out"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_skew: net [$net getName] has no driver"
}

# Instances whose names match a glob pattern, at least one
proc matching_insts {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "eco_skew: no instance matches $pattern"
  }
  return $insts
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_skew: no master $name"
  }
  return $master
}

# Split sinks, each {iterm x y}, into the given number of groups of near equal size
# Each cut halves the groups across the longer side of the sinks' bounding box.
proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 1 : 2}] $sinks]
  set first [expr {$groups / 2}]
  set count [expr {round(double([llength $sinks]) * $first / $groups)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [split_sinks [lrange $sorted $count end] [expr {$groups - $first}]]]
}

# Rebuild the level of buffers below a tree buffer as groups of register clock pins
# Every buffer below ROOT goes, down to the register clock pins, and ROOT drives one
# buffer of MASTER for each group of at most LOADS pins, placed at the group's centre
# for the legalizer. The new nets take the non-default rule of the nets they replace.
proc regroup_below {root master loads} {
  set block [ord::get_db_block]
  set top [[$root findITerm X] getNet]
  set buffers {}
  set nets {}
  set sinks {}
  set frontier [list $top]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[$net getBTermCount] > 0} {
        error "eco_skew: [$net getName] below [$root getName] reaches a port"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
          lappend buffers $inst
          set out [[$inst findITerm X] getNet]
          lappend nets $out
          lappend next $out
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $cell]} {
          lassign [$iterm getAvgXY] found x y
          lappend sinks [list $iterm $x $y]
        } else {
          error "eco_skew: [$inst getName] ($cell) below [$root getName] is neither a buffer nor a register"
        }
      }
    }
    set frontier $next
  }
  if {[llength $buffers] == 0 || [llength $sinks] == 0} {
    error "eco_skew: [$root getName] drives [llength $buffers] buffers and [llength $sinks] registers below them"
  }
  set rule [[lindex $nets end] getNonDefaultRule]
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  regsub {^clkbuf_0_} [$root getName] {} suffix
  set groups [split_sinks $sinks [expr {([llength $sinks] + $loads - 1) / $loads}]]
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "clkbuf_group_${index}_$suffix"]
    set net [odb::dbNet_create $block "clknet_group_${index}_$suffix"]
    if {$buffer eq "NULL" || $net eq "NULL"} {
      error "eco_skew: clkbuf_group_${index}_$suffix or its net exists already"
    }
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    [$buffer findITerm A] connect $top
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  return [list [llength $buffers] [llength $groups] [llength $sinks]]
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
eco_step "[llength $::env(SKEW_EARLY)] leaf delay buffers taken out"

# Resize tree buffers, as pattern/master
foreach entry $::env(SKEW_RESIZE) {
  lassign [split $entry /] pattern name
  set master [find_master $name]
  set insts [matching_insts $pattern]
  foreach inst $insts {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "eco_skew: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
    }
    $inst swapMaster $master
  }
  puts "eco_skew: [llength $insts] buffers $pattern now $name"
}
eco_step "tree buffers resized"

# Regroup the level below tree buffers, as pattern/master/loads
foreach entry $::env(SKEW_REGROUP) {
  lassign [split $entry /] pattern name loads
  set master [find_master $name]
  if {![string is integer -strict $loads] || $loads < 1} {
    error "eco_skew: $entry gives no number of loads"
  }
  set totals {0 0 0}
  set roots [matching_insts $pattern]
  foreach root $roots {
    set totals [lmap total $totals count [regroup_below $root $master $loads] {expr {$total + $count}}]
  }
  lassign $totals removed added sinks
  puts "eco_skew: below [llength $roots] buffers $pattern, $removed buffers replaced by $added $name for $sinks register clock pins"
}
eco_step "tree levels regrouped"

# Legalize the changed cells
set locked [eco_lock_unchanged $placement_before]
puts "eco_skew: [llength $locked] unchanged cells locked"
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
puts "eco_skew: [llength $changed] nets with changed pins, their wires removed"

# Route the changed nets, as the ECO's hold pass does (flow/eco.tcl)
source $::env(FASTROUTE_TCL)
log_cmd global_route -verbose
eco_check_guided
eco_step "global route"
set guards [eco_guard_antennas 30]
if {$guards > 0} {
  log_cmd global_route -verbose
  eco_check_guided
}
eco_step "$guards antenna guard diodes placed"
source $::env(PRE_DETAIL_ROUTE_TCL)
eco_step "decap placed"
set violations [eco_detailed_route]
eco_step "detailed route"
set antennas [eco_check_antennas]
set violations [drt::detailed_route_num_drvs]
eco_step "antennas checked"

# Fill what is left and check the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_check_routed
puts "eco_skew: $violations routing violations and $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  write_db [file rootname $::env(SKEW_ODB_OUT)]-failed.odb
  error "eco_skew: $violations routing violations and $antennas antenna violations, design not written"
}
write_db $::env(SKEW_ODB_OUT)
file copy -force $sdc_in $sdc_out
eco_step "written $::env(SKEW_ODB_OUT)"

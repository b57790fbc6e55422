# Grid mend on the final database

# The pad straps of flow/pdn_pads.tcl were given TopVia2 cuts over the whole crossing
# with the ring, also where pdngen had already put a via array for a core stripe that
# crosses the ring there (TV2.a, TV2.b), and a strap can end 1 um beside a stripe of
# its own net (TM1.b). This mend takes out the strap cuts that come within the cut
# spacing of another TopVia2 array of the same net, and bridges gaps under the
# TopMetal1 spacing between boxes of one net. It edits the database and its DEF in place.
foreach name {GRID_ODB GRID_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grid_eco: $name is not set"
  }
}
if {![file readable $::env(GRID_ODB)]} {
  error "grid_eco: cannot read $::env(GRID_ODB)"
}
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cut_layer [$tech findLayer TopVia2]
set metal_layer [$tech findLayer TopMetal1]
set cut_spacing [$cut_layer getSpacing]
set metal_spacing [$metal_layer getSpacing]
set strap_via [$tech findVia TopVia2EWNS]
puts "grid_eco: reading $::env(GRID_ODB), TopVia2 spacing $cut_spacing, TopMetal1 spacing $metal_spacing (dbu)"

source flow/grid_util.tcl

# Collect the strap cuts and the other TopVia2 arrays of each supply net
proc strap_conflicts {net strap_via cut_layer cut_spacing} {
  set straps {}
  set others {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set cuts [cut_boxes $box $cut_layer]
      if {[llength $cuts] == 0} {
        continue
      }
      if {[$box getTechVia] eq $strap_via} {
        lappend straps [list $box [lindex $cuts 0]]
      } else {
        lappend others $cuts
      }
    }
  }
  set conflicts {}
  foreach strap $straps {
    lassign $strap box cut
    foreach cuts $others {
      set hit 0
      foreach other $cuts {
        if {[closer $cut $other $cut_spacing]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend conflicts $box
        break
      }
    }
  }
  return [list [llength $straps] $conflicts]
}

# Take out strap cuts that crowd another via array
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "grid_eco: no net $name"
  }
  lassign [strap_conflicts $net $strap_via $cut_layer $cut_spacing] straps conflicts
  foreach box $conflicts {
    lassign [$box getViaXY] x y
    puts [format "grid_eco: %s strap cut at %.3f %.3f um removed" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    odb::dbSBox_destroy $box
    incr removed
  }
  puts "grid_eco: $name has $straps strap cuts, [llength $conflicts] of them too near another via array"
}

# Bridge narrow gaps between TopMetal1 boxes of one net
set bridged 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bridges {}
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] bx1 by1 bx2 by2
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      if {$y2 > $y1} {
        set gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        if {$gap > 0 && $gap < $metal_spacing} {
          lappend bridges [list [expr {min($ax2, $bx2)}] $y1 [expr {max($ax1, $bx1)}] $y2]
        }
      } elseif {$x2 > $x1} {
        set gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {$gap > 0 && $gap < $metal_spacing} {
          lappend bridges [list $x1 [expr {min($ay2, $by2)}] $x2 [expr {max($ay1, $by1)}]]
        }
      }
    }
  }
  # Leave out a gap that a box already covers, as after an earlier mend.
  set open {}
  foreach bridge $bridges {
    lassign $bridge x1 y1 x2 y2
    set covered 0
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend open $bridge
    }
  }
  if {[llength $open] > 0} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach bridge $open {
      lassign $bridge x1 y1 x2 y2
      odb::dbSBox_create $swire $metal_layer $x1 $y1 $x2 $y2 STRIPE
      puts [format "grid_eco: %s TopMetal1 gap bridged at %.3f %.3f to %.3f %.3f um" $name \
        [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
      incr bridged
    }
  }
}

# Stop if a strap cut still crowds another array
foreach name {VDD VSS} {
  lassign [strap_conflicts [$block findNet $name] $strap_via $cut_layer $cut_spacing] straps conflicts
  if {[llength $conflicts] > 0} {
    error "grid_eco: $name still has [llength $conflicts] strap cuts too near another via array"
  }
}

write_db $::env(GRID_ODB)
write_def $::env(GRID_DEF)
puts "grid_eco: $removed strap cuts removed, $bridged gaps bridged, $::env(GRID_ODB) and $::env(GRID_DEF) written"

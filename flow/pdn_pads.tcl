# Core ring to the core supply pads

# pdngen finds no VDD pin on the kit's supply pads within reach of the ring, since the
# pads' VSS bus lies nearer the core on TopMetal1, so each pad gets its own strap here:
# north and south pads vertical, VDD on TopMetal2 and VSS on TopMetal1; east and west
# pads horizontal on TopMetal2. The ring is fed at these straps only.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set strap_width [expr {20 * $dbu}]
set via [$tech findVia TopVia2EWNS]

# Return the side of the core that a pad faces.
proc pad_side {inst core} {
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} { return north }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  error "[$inst getName] does not face a core edge"
}

# Return the ring segment of a net on one side: its longest box on the layer that runs
# along that side, outside the core.
proc ring_segment {net side core} {
  set layer [expr {$side in {north south} ? "TopMetal2" : "TopMetal1"}]
  set best ""
  set best_length 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      switch $side {
        north { set outside [expr {[$box yMin] >= [$core yMax]}] }
        south { set outside [expr {[$box yMax] <= [$core yMin]}] }
        west { set outside [expr {[$box xMax] <= [$core xMin]}] }
        east { set outside [expr {[$box xMin] >= [$core xMax]}] }
      }
      set length [expr {max([$box getDX], [$box getDY])}]
      if {$outside && $length > $best_length} {
        set best $box
        set best_length $length
      }
    }
  }
  if {$best eq ""} {
    error "no [$net getName] ring segment on the $side side"
  }
  return [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]]
}

# Return the depth range, from the pad's core-facing edge, of a supply pin's bus on one layer.
proc pin_depth {inst pin layer} {
  set height [[$inst getMaster] getHeight]
  set near ""
  set far ""
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer || [$box yMax] < $height / 2} continue
      set near [expr {$height - [$box yMax]}]
      set far [expr {$height - [$box yMin]}]
    }
  }
  if {$near eq ""} {
    error "[$inst getName]/$pin has no bus on $layer"
  }
  return [list $near $far]
}

source flow/grid_util.tcl

# Collect the shapes of the supply nets outside the core, by net: metal boxes as
# {layer x1 y1 x2 y2} and TopVia2 cuts as {x1 y1 x2 y2}.
proc supply_shapes {block core cut_layer} {
  set shapes [dict create]
  set cuts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    dict set shapes $name {}
    dict set cuts $name {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
            [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} continue
        if {[$box isVia]} {
          foreach cut [cut_boxes $box $cut_layer] {
            dict lappend cuts $name $cut
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          dict lappend shapes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [list $shapes $cuts]
}

# Tell whether a rectangle on a layer comes within a clearance of another net's shapes.
proc blocked {shapes net layer rect clearance} {
  dict for {name boxes} $shapes {
    if {$name eq $net} continue
    foreach box $boxes {
      if {[lindex $box 0] ne $layer} continue
      if {[closer $rect [lrange $box 1 4] $clearance]} {
        return 1
      }
    }
  }
  return 0
}

# Fill a rectangle with TopVia2 cuts, leaving out those that would crowd one of the
# net's own via arrays.
proc add_vias {swire via x1 y1 x2 y2 own_cuts cut_layer cut_spacing} {
  set pitch 1960
  set margin 1000
  set count 0
  set skipped 0
  for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $pitch} {
    for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $pitch} {
      set box [odb::dbSBox_create $swire $via $x $y STRIPE]
      set crowded 0
      foreach cut [cut_boxes $box $cut_layer] {
        foreach other $own_cuts {
          if {[closer $cut $other $cut_spacing]} {
            set crowded 1
            break
          }
        }
        if {$crowded} break
      }
      if {$crowded} {
        odb::dbSBox_destroy $box
        incr skipped
      } else {
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no room for a via in $x1 $y1 $x2 $y2"
  }
  return $skipped
}

set cut_layer [$tech findLayer TopVia2]
set cut_spacing [$cut_layer getSpacing]
lassign [supply_shapes $block $core $cut_layer] shapes cuts

# Keep each strap 3 um clear of the other supply's stripes and rings. A strap may move
# up to 20 um along the pad edge, which keeps it on the pad's supply bus.
set clearance [expr {3 * $dbu}]
set shift_limit [expr {20 * $dbu}]
set shift_step [expr {$dbu / 2}]

set straps 0
set moved 0
set skipped 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net [$block findNet VDD]; set pin vdd }
    sg13g2_IOPadVss { set net [$block findNet VSS]; set pin vss }
    default { continue }
  }
  set name [$net getName]
  set side [pad_side $inst $core]
  set box [$inst getBBox]
  lassign [ring_segment $net $side $core] rx1 ry1 rx2 ry2

  # Lay out the strap and its cut areas before the shift
  set cut_areas {}
  if {$side in {north south}} {
    set layer [expr {$pin eq "vdd" ? "TopMetal2" : "TopMetal1"}]
    lassign [pin_depth $inst $pin $layer] near far
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set x1 [expr {$centre - $strap_width / 2}]
    set x2 [expr {$centre + $strap_width / 2}]
    if {$side eq "north"} {
      set y1 $ry1
      set y2 [expr {[$box yMin] + $far}]
    } else {
      set y1 [expr {[$box yMax] - $far}]
      set y2 $ry2
    }
    if {$layer eq "TopMetal1"} {
      lappend cut_areas [list $x1 $ry1 $x2 $ry2]
    }
    set axis x
  } else {
    set pin_layer [expr {$pin eq "vdd" ? "TopMetal2" : "TopMetal1"}]
    set layer TopMetal2
    lassign [pin_depth $inst $pin $pin_layer] near far
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set y1 [expr {$centre - $strap_width / 2}]
    set y2 [expr {$centre + $strap_width / 2}]
    if {$side eq "west"} {
      set x1 [expr {[$box xMax] - $far}]
      set x2 $rx2
      set pin_x1 $x1
      set pin_x2 [expr {[$box xMax] - $near}]
    } else {
      set x1 $rx1
      set x2 [expr {[$box xMin] + $far}]
      set pin_x1 [expr {[$box xMin] + $near}]
      set pin_x2 $x2
    }
    lappend cut_areas [list $rx1 $y1 $rx2 $y2]
    if {$pin_layer eq "TopMetal1"} {
      lappend cut_areas [list $pin_x1 $y1 $pin_x2 $y2]
    }
    set axis y
  }

  # Move the strap along the pad edge until it clears the other supply
  # A core stripe of the other net runs out to its own ring across the band between
  # the pads and the core, and a strap over it shorts the two supplies.
  set shift ""
  for {set step 0} {$step <= $shift_limit} {incr step $shift_step} {
    foreach candidate [lsort -unique [list $step [expr {-$step}]]] {
      set rect [expr {$axis eq "x" ? [list [expr {$x1 + $candidate}] $y1 [expr {$x2 + $candidate}] $y2]
                                   : [list $x1 [expr {$y1 + $candidate}] $x2 [expr {$y2 + $candidate}]]}]
      if {![blocked $shapes $name $layer $rect $clearance]} {
        set shift $candidate
        break
      }
    }
    if {$shift ne ""} break
  }
  if {$shift eq ""} {
    error "pdn: no strap position for [$inst getName] clears the other supply"
  }
  if {$shift != 0} {
    puts [format "pdn: strap of %s moved %.1f um along the pad edge" [$inst getName] [expr {double($shift) / $dbu}]]
    incr moved
  }

  # Draw the strap and its cuts
  lassign $rect x1 y1 x2 y2
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  dict lappend shapes $name [list $layer $x1 $y1 $x2 $y2]
  foreach area $cut_areas {
    lassign $area ax1 ay1 ax2 ay2
    if {$axis eq "x"} {
      set ax1 [expr {$ax1 + $shift}]
      set ax2 [expr {$ax2 + $shift}]
    } else {
      set ay1 [expr {$ay1 + $shift}]
      set ay2 [expr {$ay2 + $shift}]
    }
    incr skipped [add_vias $swire $via $ax1 $ay1 $ax2 $ay2 [dict get $cuts $name] $cut_layer $cut_spacing]
  }
  incr straps
}
puts "pdn: $straps core supply pads joined to the core ring, $moved straps moved, $skipped strap cuts left out beside the ring's own arrays"

# Supply grid geometry

# Return the cut boxes of a via box on TopVia2, as {x1 y1 x2 y2} in dbu.
proc cut_boxes {box cut_layer} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] x y
  set cuts {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $cut_layer} {
      lappend cuts [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $cuts
}

# Tell whether two boxes come closer than a distance.
proc closer {a b distance} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {$dx * $dx + $dy * $dy < $distance * $distance}]
}

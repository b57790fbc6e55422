# Pad list of the die

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts "handoff pads: reading [$block getName] from $::env(HANDOFF_ODB)"

# bond pad openings of the ports
set openings {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend openings [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Match each pad cell with the opening that touches it. The bond pad sits outside the
# cell towards the die edge, so the cell's box is widened by 1 um before the test.
set rows {}
set matched {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} continue
  set box [$inst getBBox]
  set margin $dbu
  set found {}
  foreach opening $openings {
    lassign $opening port x0 y0 x1 y1
    if {$x1 >= [$box xMin] - $margin && $x0 <= [$box xMax] + $margin
        && $y1 >= [$box yMin] - $margin && $y0 <= [$box yMax] + $margin} {
      lappend found $opening
    }
  }
  if {[llength $found] != 1} {
    error "pad [$inst getName] touches [llength $found] bond pad openings, not one"
  }
  lassign [lindex $found 0] port x0 y0 x1 y1
  lappend matched [lindex $found 0]

  # side of the die edge nearest to the pad cell
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

  set centre_x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set centre_y [expr {($y0 + $y1) / 2.0 / $dbu}]
  lappend rows [list [$inst getName] $port $side $centre_x $centre_y [[$inst getMaster] getName]]
}

# every opening belongs to exactly one pad
foreach opening $openings {
  set count [llength [lsearch -all -exact $matched $opening]]
  if {$count != 1} {
    error "bond pad opening of [lindex $opening 0] at [lrange $opening 1 end] belongs to $count pads"
  }
}

# Sort the pads side by side, in the order of the pad ring: north and south from west to
# east, east and west from south to north.
proc pad_order {a b} {
  set sides {north east south west}
  set side_a [lsearch $sides [lindex $a 2]]
  set side_b [lsearch $sides [lindex $b 2]]
  if {$side_a != $side_b} { return [expr {$side_a - $side_b}] }
  set axis [expr {[lindex $a 2] in {north south} ? 3 : 4}]
  return [expr {[lindex $a $axis] < [lindex $b $axis] ? -1 : [lindex $a $axis] > [lindex $b $axis]}]
}
set rows [lsort -command pad_order $rows]

# write the CSV
set file [open $::env(HANDOFF_OUT) w]
puts $file "pad,port,side,x_um,y_um,cell"
foreach row $rows {
  lassign $row pad port side x y cell
  puts $file [format "%s,%s,%s,%.3f,%.3f,%s" $pad $port $side $x $y $cell]
}
close $file

set counts {}
foreach row $rows { dict incr counts [lindex $row 2] }
puts "handoff pads: [llength $rows] pads ([join [lmap {side count} $counts {set _ "$side $count"}] {, }]) in $::env(HANDOFF_OUT)"

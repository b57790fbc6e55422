# After global placement

# Free the nets that flow/global_place_hold.tcl held for the placer.
unset_dont_touch [get_nets u_core.head_toggle]
unset_dont_touch [get_nets {u_core.img_rst_n u_core.fifo_write_rst_n}]
source flow/reset_place.tcl
reset_hold_nets 0

# Move the reset release copies into their regions.
reset_place

# Move cells off the process monitor and its halo. Global placement can leave a cell
# that drives a monitor pin a few um over the block, and the chain stitch, the spare
# groups and the floorplan check read this database before the legalizer runs.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {20 * $dbu}]
set monitor [[$block findInst u_core.u_pmon] getBBox]
set keep_out_x [expr {[$monitor xMin] - $halo}]
set keep_out_y [expr {[$monitor yMin] - $halo}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $keep_out_x || [$box yMax] <= $keep_out_y} continue
  lassign [$inst getLocation] x y
  set west [expr {[$box xMax] - $keep_out_x}]
  set south [expr {[$box yMax] - $keep_out_y}]
  if {$west <= $south} {
    $inst setLocation [expr {$x - $west}] $y
  } else {
    $inst setLocation $x [expr {$y - $south}]
  }
  incr moved
}
puts "keep-out: $moved cells moved off the process monitor"

# Stitch the scan chains and add the spare cells by the placed flip-flops.
source flow/scan_stitch.tcl
source flow/spare_cells.tcl

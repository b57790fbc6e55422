# Image input and FIFO beside the img_clk pad

# Keep the image domain in the core's south-west corner
# The img_clk pad sits at the south end of the west edge, and with the image FIFO
# placed beside the middle of the image data pads, every img_clk path crossed about
# 1 mm of wire, 0.5 ns at the slow corner (run r43), against the 1.5 ns insertion limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block image_region]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + 440 * $dbu}] [expr {[$core yMin] + 440 * $dbu}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region image_group]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_core.u_image_fifo.* $name] || [string match u_core.u_image_in.* $name]} {
    $group addInst $inst
    incr members
  }
}
puts "image_region: $members cells kept within 440 um of the core's south-west corner"

# Hold the image resets while the timing-driven placer rebuffers
# With the region, rebuffering u_core.img_rst_n stopped the placer with RSZ-2008 (wire
# step options empty). The nets are freed in flow/post_global_place.tcl.
set_dont_touch [get_nets {u_core.img_rst_n u_core.fifo_write_rst_n}]

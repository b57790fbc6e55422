# Unclassified cell for the area report self-test

# Reads FAULT_IN and writes FAULT_OUT with one inverter that no flow step names.
foreach name {FAULT_IN FAULT_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# Place it on the first row
set row [lindex [$block getRows] 0]
set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] planted_inverter]
$inst setLocation {*}[$row getOrigin]
$inst setPlacementStatus PLACED
puts "plant_area_fault: planted_inverter placed in $::env(FAULT_OUT)"
write_db $::env(FAULT_OUT)

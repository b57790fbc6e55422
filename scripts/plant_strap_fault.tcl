# Strap fault for the IR source self-test

# Takes out the strap of u_pad_vss1, so that its source point has no wire under it.
# Reads FAULT_IN and writes FAULT_OUT.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set pad [[$block findInst u_pad_vss1] getBBox]

# Remove every VSS special wire with a box over the pad
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  set over 0
  foreach box [$swire getWires] {
    if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax] && [$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
      set over 1
    }
  }
  if {$over} {
    odb::dbSWire_destroy $swire
    incr removed
  }
}
if {$removed == 0} {
  error "plant_strap_fault: no VSS strap over u_pad_vss1"
}
puts "planted: $removed VSS strap wires of u_pad_vss1 removed"
write_db $::env(FAULT_OUT)

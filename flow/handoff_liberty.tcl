# Timing model of the die at one corner

# Load only this corner. With several corners loaded, the model takes the slow corner's
# delays whatever corner it is written for.
foreach library $::env(HANDOFF_LIBS) { read_liberty $library }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
puts "handoff liberty: $::env(HANDOFF_CORNER) corner, [llength $::env(HANDOFF_LIBS)] libraries, parasitics from $::env(HANDOFF_SPEF)"

# Read the constraints without their board drivers, since the model writer would count
# the clock ports' driver into every arc. The board's own drivers are set where the model
# is used.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Leave the head link out of the model. Its clock is divided inside the die, and the model
# writer relates output arcs only to clocks defined on ports, so head_data gets no arc and
# head_clk an arc from itself. Its timing is the rule between the two pins at the pads.
unset_output_delay -clock head_clk [get_ports {head_data[*]}]
delete_generated_clock [get_clocks head_clk]

write_timing_model -library_name fsc_chip_$::env(HANDOFF_CORNER) -cell_name fsc_chip $::env(HANDOFF_OUT)

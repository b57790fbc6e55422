# Divider net released after global placement

# Free the net for repair_design in the resize step, then run the flow's own hook.
unset_dont_touch [get_nets u_core.head_toggle]
puts "r16: u_core.head_toggle released"
source flow/post_global_place.tcl

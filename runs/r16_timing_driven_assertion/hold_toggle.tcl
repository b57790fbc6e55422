# Divider net held in global placement

# Keep the resizer off the source path of head_clk_div while the placer repairs and rebuffers.
set_dont_touch [get_nets u_core.head_toggle]
puts "r16: u_core.head_toggle held for global placement"

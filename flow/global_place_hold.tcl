# Before global placement

# Hold the divider's source net while the timing-driven placer rebuffers. Rebuffering
# u_core.head_toggle, which clocks head_clk_div and feeds 82 head-link loads, stops
# OpenSTA on an assertion in its required-time update (run record r16). The net is freed
# in flow/post_global_place.tcl, and repair after placement buffers it.
set_dont_touch [get_nets u_core.head_toggle]

# Hold the nets from the reset release registers to their regions' reset nets.
source flow/reset_place.tcl
reset_hold_nets 1

# Keep the image domain beside its clock pad
source flow/image_region.tcl

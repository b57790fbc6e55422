# Flow constraints

# Start from the functional mode.
source constraints/fsc_chip_func.sdc

# Free the test selects, so that placement and repair also see the scan shift paths and
# the test clock path through the head clock mux.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Bound the static test inputs like asynchronous ones.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
# test_mode and scan_en change only between test phases, so no hold check applies.
set_false_path -hold -from [get_ports {test_mode scan_en}]
# test_mode only selects what the shared head_data pads carry, and every sign-off mode
# holds it, so its path through the scan-out muxes is left to the modes.
set_false_path -from [get_ports test_mode] -through [get_pins u_scan_out_mux*/S]

# Scan-out on the shared head link pads is timed in the sign-off shift mode, not against head_clk.
set_false_path -through [get_pins u_scan_out_mux*/A1]

# shift mode hold at the image pads
# The shift mode allows 0.0 ns after the clock edge at every image pad, 1.0 ns less than
# the functional mode, so repair works to the tighter bound.
set_input_delay -clock img_clk -min 0.0 [get_ports {img_valid img_sol img_data[*]}]
# Scan-in reaches the first flop of chains 0 to 5 on clk_core and of chain 7 on ring_clk.
# Its setup is timed in the shift mode at 40 ns, so these budgets have a minimum only and
# give repair the hold check alone.
set_input_delay -clock clk_core -min 0.0 -add_delay [get_ports {img_data[0] img_data[1] img_data[2] img_data[3] img_data[4] img_data[5]}]
set_input_delay -clock ring_clk -min 0.0 -add_delay [get_ports {img_data[7]}]
set scan_in_pads [get_pins -of_objects [get_cells {u_pad_img_data0 u_pad_img_data1 u_pad_img_data2 u_pad_img_data3 u_pad_img_data4 u_pad_img_data5 u_pad_img_data7}] -filter "direction == output"]
# These pads carry scan-in only in the shift mode, and scan_en gates them off elsewhere,
# so the image budget never times a chain clock's scan flop.
set_false_path -from [get_clocks img_clk] -through $scan_in_pads -to [get_clocks {clk_core ring_clk}]
# The chain clocks' budgets on these pads belong to the scan flops, not to the image input registers.
set_false_path -from [get_clocks {clk_core ring_clk}] -through $scan_in_pads -to [get_clocks img_clk]

# With both corners in one session the forwarded head_clk takes the slow corner's
# latency up to its divider at the fast corner too, which shows a 6.9 ns hold miss on
# head_data that no single corner has. flow/post_cts.tcl balances that hold check by
# hand, and the sign-off modes judge it one corner at a time.
set_false_path -hold -to [get_ports {head_data[*]}]

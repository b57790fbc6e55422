# Scan shift mode constraints

# The tester runs every clock pad at 40 ns while the chains shift.

# core clock; the test clock mux feeds it to the head link registers
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
# The test clock mux also sends the core clock out of the head_clk pad, so it leaves as a forwarded clock.
create_generated_clock -name head_clk -source [get_ports clk_core] -divide_by 1 [get_ports head_clk]
set_clock_uncertainty -setup 0.25 [get_clocks head_clk]
set_clock_uncertainty -hold 0.05 [get_clocks head_clk]

# image clock
create_clock -name img_clk -period 40.0 [get_ports img_clk]
set_clock_uncertainty -setup 0.30 [get_clocks img_clk]
set_clock_uncertainty -hold 0.05 [get_clocks img_clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Select the test clock, the reset bypass and the scan-out muxes.
set_case_analysis 1 [get_ports test_mode]
# Shift the chains: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# scan chains 0 to 5 on clk_core, in on img_data[5:0] and out on head_data[5:0]
set core_scan_in [get_ports {img_data[0] img_data[1] img_data[2] img_data[3] img_data[4] img_data[5]}]
set_input_delay -clock clk_core -max 10.0 $core_scan_in
set_input_delay -clock clk_core -min 0.0 $core_scan_in
set core_outputs {}
foreach bit {0 1 2 3 4 5 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  lappend core_outputs [get_ports "head_data\[$bit\]"]
}
set_output_delay -clock clk_core -max 10.0 $core_outputs
set_output_delay -clock clk_core -min 0.0 $core_outputs

# scan chain 6 on img_clk, with the other image pads
set image_inputs [get_ports {img_data[6] img_data[8] img_data[9] img_data[10] img_data[11] img_data[12] img_data[13] img_data[14] img_data[15] img_valid img_sol}]
set_input_delay -clock img_clk -max 10.0 $image_inputs
set_input_delay -clock img_clk -min 0.0 $image_inputs
set_output_delay -clock img_clk -max 10.0 [get_ports {head_data[6] img_ready}]
set_output_delay -clock img_clk -min 0.0 [get_ports {head_data[6] img_ready}]

# scan chain 7 on ring_clk, with the ring pads
set_input_delay -clock ring_clk -max 10.0 [get_ports {img_data[7] ring_fin ring_sin}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {img_data[7] ring_fin ring_sin}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {head_data[7] ring_fout ring_sout}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {head_data[7] ring_fout ring_sout}]

# test access port
set_input_delay -clock tck -max 10.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 10.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
# trst_n is the TAP's asynchronous reset without a synchronizer, so its release is
# timed against tck. It rises at least 12.5 ns before a rising edge of tck.
set_input_delay -clock tck -max 27.5 [get_ports trst_n]
set_input_delay -clock tck -min 0.0 [get_ports trst_n]
# The release can meet a falling edge of tck at the tdo register, which loads 0, its
# reset value, while the controller is in Test-Logic-Reset. Its recovery is therefore
# timed to the falling edge a cycle later, and its removal to the one before. The TAP's
# assertion tdo_low_in_reset_state checks that tdo loads 0 in Test-Logic-Reset.
set_multicycle_path -setup 2 -from [get_ports trst_n] -to [get_cells {u_core.u_tap.tdo$*}]
set_multicycle_path -hold 1 -from [get_ports trst_n] -to [get_cells {u_core.u_tap.tdo$*}]

source constraints/fsc_chip_async.sdc

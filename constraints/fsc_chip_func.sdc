# Functional mode constraints

# core clock
create_clock -name clk_core -period 8.51 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# head link clocks
set head_clock_mux [get_cells -filter "ref_name =~ sg13g2_mux2*" u_core.u_clock_reset.*u_mux]
if {[llength $head_clock_mux] != 1} {
  error "expected one test clock mux in u_core.u_clock_reset, found [llength $head_clock_mux]"
}
set head_clock_pin [get_pins -of_objects $head_clock_mux -filter "direction == output"]
# Divide on the output of the test clock mux behind the divider register, since a clock on the register's own output stops the tree builder.
create_generated_clock -name head_clk_div -source [get_ports clk_core] -divide_by 2 $head_clock_pin
# Forward the divided clock at its pad, so that head_data is timed against the clock that leaves with it.
create_generated_clock -name head_clk -source $head_clock_pin -master_clock head_clk_div -divide_by 1 [get_ports head_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {head_clk_div head_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {head_clk_div head_clk}]

# image clock
create_clock -name img_clk -period 10.0 [get_ports img_clk]
set_clock_uncertainty -setup 0.30 [get_clocks img_clk]
set_clock_uncertainty -hold 0.05 [get_clocks img_clk]

# ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Select the functional clocks, resets and head link outputs; test_mode is 1 only on the tester.
set_case_analysis 0 [get_ports test_mode]
# Keep the scan flops on their functional inputs; scan_en is 1 only while chains shift.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# image interface
set image_inputs [get_ports {img_valid img_sol img_data[*]}]
set_input_delay -clock img_clk -max 4.5 $image_inputs
set_input_delay -clock img_clk -min 1.0 $image_inputs
set_output_delay -clock img_clk -max 2.0 [get_ports img_ready]
set_output_delay -clock img_clk -min 0.0 [get_ports img_ready]

# head link, timed against its forwarded clock
set_output_delay -clock head_clk -max 7.5 [get_ports {head_data[*]}]
set_output_delay -clock head_clk -min 0.0 [get_ports {head_data[*]}]

# register ring
set_input_delay -clock ring_clk -max 20.0 [get_ports {ring_fin ring_sin}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_fin ring_sin}]
set_output_delay -clock ring_clk -max 22.5 [get_ports {ring_fout ring_sout}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_fout ring_sout}]

# test access port; tdo leaves on the falling edge and the tester samples it on the next rising edge
set_input_delay -clock tck -max 15.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 15.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
# trst_n is the TAP's asynchronous reset without a synchronizer, so its release is
# timed against tck. It rises at least 12.5 ns before a rising edge of tck.
set_input_delay -clock tck -max 37.5 [get_ports trst_n]
set_input_delay -clock tck -min 0.0 [get_ports trst_n]
# The release can meet a falling edge of tck at the tdo register, which loads 0, its
# reset value, while the controller is in Test-Logic-Reset. Its recovery is therefore
# timed to the falling edge a cycle later, and its removal to the one before. The TAP's
# assertion tdo_low_in_reset_state checks that tdo loads 0 in Test-Logic-Reset.
set_multicycle_path -setup 2 -from [get_ports trst_n] -to [get_cells {u_core.u_tap.tdo$*}]
set_multicycle_path -hold 1 -from [get_ports trst_n] -to [get_cells {u_core.u_tap.tdo$*}]

source constraints/fsc_chip_async.sdc

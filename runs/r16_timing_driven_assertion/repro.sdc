# Head clock divider alone

create_clock -name clk_core -period 8.51 [get_ports clk_core]

# Divide on the test clock mux output, as the functional mode does.
set head_clock_mux [get_cells -filter "ref_name =~ sg13g2_mux2*" u_core.u_clock_reset.*u_mux]
set head_clock_pin [get_pins -of_objects $head_clock_mux -filter "direction == output"]
create_generated_clock -name head_clk_div -source [get_ports clk_core] -divide_by 2 $head_clock_pin

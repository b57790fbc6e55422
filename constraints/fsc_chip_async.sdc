# Asynchronous inputs and clock domain crossings

# Every bound below is set_max_delay -ignore_clock_latency of 8.0 ns from the launching
# pad or register, with no hold check, because the receiving clock has no fixed phase to
# it. 8.0 ns is below every receiving period, so a synchronizer or a held word never sees
# its data arrive later than one sampling edge.

# Return the output nets of registers. The crossings below go through these nets rather
# than from the cells, because the flow replaces the registers by scan flops of the same
# name after it has read this file, and the nets stay. Patterns end in "[" or "$" where a
# longer name (read_gray_late) belongs to the receiving domain.
proc register_nets {patterns} {
  return [get_nets -of_objects [get_pins -of_objects [get_cells $patterns] -filter "direction == output"]]
}

# encoder
# enc_a and enc_b are sampled by the encoder's two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {enc_a enc_b}]
# An asynchronous input has no clock to hold against.
set_false_path -hold -from [get_ports {enc_a enc_b}]

# resets
# rst_n asserts at once and each domain releases it through its own synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts at once and the ring releases it through its own synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock to hold against.
set_false_path -hold -from [get_ports ring_rst_n]

# soft resets from the ring
# The soft reset bits cross into the core and image domains through synchronizers.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets {u_core.u_ring.core_soft_reset* u_core.u_ring.image_soft_reset*}] -to [get_clocks {clk_core img_clk}]
# The soft reset bits are held for many ring cycles.
set_false_path -hold -through [register_nets {u_core.u_ring.core_soft_reset* u_core.u_ring.image_soft_reset*}] -to [get_clocks {clk_core img_clk}]

# reset release between the core, image and ring domains
# The core release reaches the image and ring domains through synchronizers.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets u_core.u_clock_reset.core_release_q*] -to [get_clocks {img_clk ring_clk}]
# The core release is a level held for many cycles.
set_false_path -hold -through [register_nets u_core.u_clock_reset.core_release_q*] -to [get_clocks {img_clk ring_clk}]
# The image release reaches the core domain through a synchronizer.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets u_core.u_clock_reset.image_release_q*] -to [get_clocks clk_core]
# The image release is a level held for many cycles.
set_false_path -hold -through [register_nets u_core.u_clock_reset.image_release_q*] -to [get_clocks clk_core]
# Each FIFO side's release reaches the other side's domain through a synchronizer.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets u_core.u_clock_reset.fifo_read_release_q*] -to [get_clocks img_clk]
set_max_delay 8.0 -ignore_clock_latency -through [register_nets u_core.u_clock_reset.fifo_write_release_q*] -to [get_clocks clk_core]
# The FIFO releases are levels held for many cycles.
set_false_path -hold -through [register_nets u_core.u_clock_reset.fifo_read_release_q*] -to [get_clocks img_clk]
set_false_path -hold -through [register_nets u_core.u_clock_reset.fifo_write_release_q*] -to [get_clocks clk_core]

# image FIFO, written on img_clk and read on clk_core
# Gray pointers and active flags cross through synchronizers; synthesis merges the top
# Gray bit of the write pointer with its binary twin.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets {u_core.u_image_fifo.write_gray[* u_core.u_image_fifo.write_pointer[* u_core.u_image_fifo.write_active$*}] -to [get_clocks clk_core]
# The write pointer changes one Gray bit at a time and is resampled every read cycle.
set_false_path -hold -through [register_nets {u_core.u_image_fifo.write_gray[* u_core.u_image_fifo.write_pointer[* u_core.u_image_fifo.write_active$*}] -to [get_clocks clk_core]
# The read pointer and active flag cross back the same way; the top read Gray bit is
# merged with its binary twin too.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets {u_core.u_image_fifo.read_gray[* u_core.u_image_fifo.read_pointer[* u_core.u_image_fifo.read_active$*}] -to [get_clocks img_clk]
# The read pointer changes one Gray bit at a time and is resampled every write cycle.
set_false_path -hold -through [register_nets {u_core.u_image_fifo.read_gray[* u_core.u_image_fifo.read_pointer[* u_core.u_image_fifo.read_active$*}] -to [get_clocks img_clk]
# A FIFO entry is read only after its write has reached the read side through the pointer synchronizer.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets u_core.u_image_fifo.g_row*row_data*] -to [get_clocks clk_core]
# A FIFO entry is held from its write until the read pointer has passed it.
set_false_path -hold -through [register_nets u_core.u_image_fifo.g_row*row_data*] -to [get_clocks clk_core]

# register ring handshake
# The request level crosses into the core through a synchronizer, and the request words
# are held from its rise until the acknowledge returns.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets {u_core.u_ring.request_level* u_core.u_ring.request_command* u_core.u_ring.request_address* u_core.u_ring.request_data*}] -to [get_clocks clk_core]
# The request words do not change until the core has answered.
set_false_path -hold -through [register_nets {u_core.u_ring.request_level* u_core.u_ring.request_command* u_core.u_ring.request_address* u_core.u_ring.request_data*}] -to [get_clocks clk_core]
# The acknowledge level crosses into the ring through a synchronizer, and the answer
# words are held from its rise until the next request.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets {u_core.u_registers.acknowledge_level* u_core.u_registers.acknowledge_status* u_core.u_registers.acknowledge_data*}] -to [get_clocks ring_clk]
# The answer words do not change until the ring sends its next request.
set_false_path -hold -through [register_nets {u_core.u_registers.acknowledge_level* u_core.u_registers.acknowledge_status* u_core.u_registers.acknowledge_data*}] -to [get_clocks ring_clk]

# memory BIST control through the TAP
# The start toggle, status request and status acknowledge cross into the core through
# synchronizers, and the start request is held with its toggle.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets {u_core.u_tap.bist_start_toggle* u_core.u_tap.bist_start_request* u_core.u_tap.bist_status_request* u_core.u_tap.bist_status_ack*}] -to [get_clocks clk_core]
# The TAP's handshake registers are held until the core answers.
set_false_path -hold -through [register_nets {u_core.u_tap.bist_start_toggle* u_core.u_tap.bist_start_request* u_core.u_tap.bist_status_request* u_core.u_tap.bist_status_ack*}] -to [get_clocks clk_core]
# The status toggle crosses into the TAP through a synchronizer, and the status word is
# held from the toggle until the TAP acknowledges.
set_max_delay 8.0 -ignore_clock_latency -through [register_nets {u_core.u_mbist.bist_status_toggle* u_core.u_mbist.bist_status*}] -to [get_clocks tck]
# The status word does not change until the TAP acknowledges it.
set_false_path -hold -through [register_nets {u_core.u_mbist.bist_status_toggle* u_core.u_mbist.bist_status*}] -to [get_clocks tck]

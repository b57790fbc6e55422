# Hamburgo-FSC sign-off of the flat chip
include = "signoff/fsc_chip.limits.toml"
design = "design.json"

# The layout is the final one of the base flow. CI judges macros and supplies on 2_floorplan
# (-D layout=2_floorplan), and -D variant=NAME reads another flow variant.
[vars]
layout = "6_final"
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/fsc_chip/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fsc_chip/$variant/$layout.odb"
gds = "build/flow/results/ihp-sg13g2/fsc_chip/$variant/6_final.gds"

# kit corners, with the I/O cells' Liberty beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/fsc_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsc_chip_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fsc_chip_mbist.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
# the kit's model with one stuck bit that the bench can switch on, for the BIST's fault test
model = ["tb/sram_512x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "fsc_pmon"
lef = "views/fsc_pmon.lef"
lib = { slow = "views/fsc_pmon_slow_1p08V_125C.lib", typical = "views/fsc_pmon_typ_1p20V_25C.lib", fast = "views/fsc_pmon_fast_1p32V_m40C.lib" }
model = ["views/fsc_pmon_model.sv"]

# scan, added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps every flop but the TAP's for a mux-D scan flop and, after global placement, stitches eight chains from the image pads through an AND with scan_en into the scan-out muxes; with scan_en and test_mode at 0 the chip is the RTL"

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_img_ready/pad", "u_pad_head_clk/pad", "u_pad_head_data*/pad", "u_pad_ring_fout/pad", "u_pad_ring_sout/pad", "u_pad_tdo/pad"]
reason = "the 10 pF board load is above the output pads' Liberty capacitance limit, though inside their delay tables"

# The core supplies enter only at the five VDD and five VSS pads: one point on each
# pad's strap to the core ring, 8 um short of the strap's end on the pad's supply bus.
[power]
sources.VDD = [["TopMetal2", 1506.0, 2430.5], ["TopMetal2", 1723.0, 2430.5], ["TopMetal2", 1940.0, 2430.5], ["TopMetal2", 1002.0, 289.5], ["TopMetal2", 289.5, 1837.0]]
sources.VSS = [["TopMetal1", 1625.0, 2412.0], ["TopMetal1", 1831.0, 2412.0], ["TopMetal1", 2048.0, 2412.0], ["TopMetal1", 1093.0, 308.0], ["TopMetal2", 308.0, 1923.0]]

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["enc_a", "enc_b"]
reason = "quadrature encoder pins, sampled by the encoder's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "board reset, asserted at once and released through a synchronizer in the core and image domains"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "mbist"]
reason = "ring reset, asserted at once and released through the ring's synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "TAP reset, asserted at once and released through the TAP's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode every scanned register takes its reset straight from rst_n, which the tester holds high while the chains shift"

# crossings between clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.core_soft_reset", "u_core.u_ring.image_soft_reset"]
reason = "soft reset bits of the ring, synchronized into the core and image domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.core_release_q", "u_core.u_clock_reset.image_release_q", "u_core.u_clock_reset.fifo_read_release_q", "u_core.u_clock_reset.fifo_write_release_q"]
reason = "reset release levels, synchronized into the other domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_image_fifo.write_gray", "u_core.u_image_fifo.write_pointer", "u_core.u_image_fifo.write_active", "u_core.u_image_fifo.read_gray", "u_core.u_image_fifo.read_pointer", "u_core.u_image_fifo.read_active"]
reason = "image FIFO Gray pointers and active flags; synthesis merges the top Gray bit of each pointer with the binary pointer's"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_image_fifo.g_row*row_data"]
reason = "image FIFO entries, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request_level", "u_core.u_registers.acknowledge_level"]
reason = "register ring request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.request_command", "u_core.u_ring.request_address", "u_core.u_ring.request_data", "u_core.u_registers.acknowledge_status", "u_core.u_registers.acknowledge_data"]
reason = "register ring request and answer words, held from the rise of their level until the other side has taken them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_start_toggle", "u_core.u_tap.bist_status_ack", "u_core.u_tap.bist_status_request", "u_core.u_mbist.bist_status_toggle", "u_core.u_mbist.bist_status_live"]
reason = "memory BIST start and status handshake toggles between the TAP and the core, and the sequencer's out-of-reset level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.bist_start_request", "u_core.u_mbist.bist_status"]
reason = "memory BIST start request and status word, held from their toggle until the other side has taken them"

# code that no bench run reaches
[[coverage.exclude]]
module = "fsc_encoder"
text = ["end else if (!standstill) begin"]
reason = "standstill needs 16,777,215 core cycles (143 ms) without an edge, beyond any bench run"

[[coverage.exclude]]
module = "fsc_mbist"
text = ["default: state <= IDLE;"]
reason = "unused state codes"

[[coverage.exclude]]
module = "fsc_mbist_collar"
text = ["default: state <= FUNCTIONAL;"]
reason = "unused state codes"

[[coverage.exclude]]
module = "fsc_sort_control"
text = ["default: state_next = IDLE;"]
reason = "unused state codes"

[[coverage.exclude]]
module = "fsc_sort_control"
text = ["assign row_delay[r] ="]
reason = "the register file already limits the row delay to 10, so the lane's own limit never acts"

[[coverage.exclude]]
module = "fsc_registers"
text = ["if (command_read) begin", "default: ;", "if (!admit || !core_running) begin", "end else if (command_write && writable) begin"]
reason = "the ring answers unknown commands and unknown or read-only addresses itself, and its four-phase handshake makes a request only for a frame and never on a reset, so the core sees only known reads, writable writes and table commands and never answers with an error"

[[coverage.exclude]]
module = "fsc_registers"
text = ["clamp_count <= clamp_sum[16]", "late_drop_total <= late_drop_sum[16]"]
reason = "saturation needs 65,536 clamps or late drops, about 32 full lines, beyond the bench's time budget"

[[coverage.exclude]]
module = "fsc_ring"
text = ["end else if (bit_count != 7'd127) begin"]
reason = "only a frame marker held past 127 cycles reaches it, which is outside the frame format; the count stops there so it cannot wrap"

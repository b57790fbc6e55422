{
  "top": "fsc_chip",
  "files": [
    "rtl/fsc_pkg.sv",
    "rtl/fsc_sync.sv",
    "rtl/fsc_clock_gate.sv",
    "rtl/fsc_clock_mux.sv",
    "rtl/fsc_mbist_collar.sv",
    "rtl/fsc_sram_512x64.sv",
    "rtl/fsc_sram_512x32.sv",
    "rtl/fsc_sram_512x16.sv",
    "rtl/fsc_clock_reset.sv",
    "rtl/fsc_encoder.sv",
    "rtl/fsc_recip.sv",
    "rtl/fsc_phase.sv",
    "rtl/fsc_image_in.sv",
    "rtl/fsc_cdc_fifo.sv",
    "rtl/fsc_line_buffer.sv",
    "rtl/fsc_tables.sv",
    "rtl/fsc_sort_control.sv",
    "rtl/fsc_lane.sv",
    "rtl/fsc_merge.sv",
    "rtl/fsc_head_link.sv",
    "rtl/fsc_ring.sv",
    "rtl/fsc_registers.sv",
    "rtl/fsc_tap.sv",
    "rtl/fsc_mbist.sv",
    "rtl/fsc_pmon.sv",
    "rtl/fsc_core.sv",
    "rtl/fsc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "img_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fsc_tb",
    "files": ["model/fsc_model_pkg.sv", "tb/fsc_check_pkg.sv", "tb/fsc_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=late_bases", "+test=web", "+test=writes", "+test=bist",
                 "+test=resets_side", "+test=resets_core", "+test=image", "+test=clamp_latency",
                 "+test=clock_stops", "+test=reset_edges", "+test=image_clock_stop"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "fsc_pmon"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fsc_chip.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

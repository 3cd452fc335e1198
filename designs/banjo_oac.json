{
  "top": "banjo_oac",
  "files": [
    "build/patched/rtl/oac_sram_256x64.v",
    "build/patched/rtl/oac_sram_64x64.v",
    "build/patched/rtl/oac_clock_gate.v",
    "build/patched/rtl/oac_reset_sync.v",
    "build/patched/rtl/lane_seed_table.v",
    "build/patched/rtl/lane_reciprocal.v",
    "build/patched/rtl/lane_newton.v",
    "build/patched/rtl/lane_input.v",
    "build/patched/rtl/lane_edge_buffer.v",
    "build/patched/rtl/lane_interp.v",
    "build/patched/rtl/lane_rowbuf_arbiter.v",
    "build/patched/rtl/lane_accum.v",
    "build/patched/rtl/lane_update.v",
    "build/patched/rtl/lane_cfg.v",
    "build/patched/rtl/oac_lane.v",
    "build/patched/rtl/oac_sync.v",
    "build/patched/rtl/oac_sram_256x48.v",
    "build/patched/rtl/oac_temp_grid.v",
    "build/patched/rtl/oac_rate_queue.v",
    "build/patched/rtl/oac_rate_server.v",
    "build/patched/rtl/oac_align_fifo.v",
    "build/patched/rtl/oac_code_limit.v",
    "build/patched/rtl/oac_phy_path.v",
    "build/patched/rtl/oac_cfg_master.v",
    "build/patched/rtl/oac_regs.v",
    "build/patched/rtl/oac_reg_bridge.v",
    "build/patched/rtl/oac_ahb_slave.v",
    "build/patched/rtl/banjo_oac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "banjo_oac_tb",
    "files": [
      "build/patched/tb/oac_model_pkg.sv",
      "build/patched/tb/oac_bench_pkg.sv",
      "build/patched/tb/banjo_oac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +seed=3",
      "+test=reset_ahb +seed=4",
      "+test=reset_sweep +seed=1",
      "+test=malformed_lines",
      "+test=malformed_sof",
      "+test=skew",
      "+test=save_restore +seed=5",
      "+test=code_limit +seed=6",
      "+test=clamp_status +seed=7",
      "+test=bus_reset_launch +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/patched/tb/oac_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "oac_lane",
    "sd_link_tx"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/banjo_oac/config.mk",
    "sdc": [
      "constraints/banjo_oac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

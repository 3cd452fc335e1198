{
  "top": "oac_lane",
  "files": [
    "rtl/oac_sram_256x64.v",
    "rtl/oac_sram_64x64.v",
    "rtl/oac_clock_gate.v",
    "rtl/oac_reset_sync.v",
    "rtl/lane_seed_table.v",
    "rtl/lane_reciprocal.v",
    "rtl/lane_newton.v",
    "rtl/lane_input.v",
    "rtl/lane_edge_buffer.v",
    "rtl/lane_interp.v",
    "rtl/lane_rowbuf_arbiter.v",
    "rtl/lane_accum.v",
    "rtl/lane_update.v",
    "rtl/lane_cfg.v",
    "rtl/oac_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "banjo_oac_tb",
    "files": [
      "rtl/oac_sync.v",
      "rtl/oac_sram_256x48.v",
      "rtl/oac_temp_grid.v",
      "rtl/oac_rate_queue.v",
      "rtl/oac_rate_server.v",
      "rtl/oac_align_fifo.v",
      "rtl/oac_phy_path.v",
      "rtl/oac_cfg_master.v",
      "rtl/oac_regs.v",
      "rtl/oac_reg_bridge.v",
      "rtl/oac_ahb_slave.v",
      "rtl/banjo_oac.v",
      "tb/oac_model_pkg.sv",
      "tb/oac_bench_pkg.sv",
      "tb/banjo_oac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core +seed=3",
      "+test=reset_ahb +seed=4",
      "+test=reset_sweep +seed=1",
      "+test=malformed_lines",
      "+test=malformed_sof",
      "+test=skew",
      "+test=save_restore +seed=5",
      "+test=edge_ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/oac_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/oac_lane/config.mk",
    "sdc": [
      "constraints/oac_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "jpe_channel",
  "files": [
    "rtl/jpe_sync.sv",
    "rtl/jpe_reset_sync.sv",
    "rtl/jpe_clock_gate.sv",
    "rtl/jpe_sram_bank.sv",
    "rtl/jpe_sram_table.sv",
    "rtl/jpe_metal_rev.sv",
    "rtl/jpe_ring_node.sv",
    "rtl/jpe_channel_regs.sv",
    "rtl/jpe_prefetch.sv",
    "rtl/jpe_reorder.sv",
    "rtl/jpe_interp.sv",
    "rtl/jpe_edge_acc.sv",
    "rtl/jpe_edge_guard.sv",
    "rtl/jpe_bist_port.sv",
    "rtl/jpe_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jpe_tb",
    "files": [
      "rtl/jpe_ring_master.sv",
      "rtl/jpe_loader.sv",
      "rtl/jpe_sequencer.sv",
      "rtl/jpe_deskew.sv",
      "rtl/jpe_mbist.sv",
      "rtl/jpe_out_format.sv",
      "rtl/jpe_top.sv",
      "model/jpe_model_pkg.sv",
      "tb/jpe_tb_pkg.sv",
      "tb/jpe_ring_host.sv",
      "tb/jpe_pattern_driver.sv",
      "tb/jpe_edge_checker.sv",
      "tb/jpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_ch2.u_table_b",
      "+test=loops,rates",
      "+test=guard",
      "+test=loads",
      "+test=core_reset,core_reset_pulse",
      "+test=ring_reset,ring_reset_pulse",
      "+test=mbist_play",
      "+test=start,ring_order",
      "+test=clamp_edges,clamp_bounds,clamp_masked,clamp_flags,clamp_reset,clamp_mbist,clamp_timing,clamp_mbist_entry",
      "+test=ring_reset_pulse +period_ns=30"
    ],
    "instance": "dut.u_ch0"
  },
  "spec": "doc/interface.rst",
  "model": "model/jpe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jpe_channel/config.mk",
    "sdc": [
      "constraints/jpe_channel/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edge_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

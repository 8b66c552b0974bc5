{
  "top": "tikopia_suu",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sync_2ff.v",
    "rtl/sram_512x64.v",
    "rtl/mux_tree.v",
    "rtl/cost_merge.v",
    "rtl/coarse_store.v",
    "rtl/depth_divider.v",
    "rtl/subpixel_divider.v",
    "rtl/depth_fifo.v",
    "rtl/phase_delay.v",
    "rtl/stream_input.v",
    "rtl/slot_control.v",
    "rtl/wake_control.v",
    "rtl/settings_sync.v",
    "rtl/ahb_registers.v",
    "rtl/census.v",
    "rtl/disparity_search.v",
    "rtl/cost_accumulator.v",
    "rtl/block_winner.v",
    "rtl/unwrap.v",
    "rtl/tikopia_suu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "tikopia_suu_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/tikopia_suu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=single_frame",
      "+test=frame_sizes",
      "+test=stream_errors +then=error_wrap",
      "+test=core_reset +then=error_core_reset",
      "+test=handshake_resets +then=error_first_capture",
      "+test=fetch_resets +hclk_ns=31",
      "+test=ahb_after_reset +then=error_resets",
      "+test=min_resets +seed=2",
      "+test=config",
      "+test=winner_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tikopia_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

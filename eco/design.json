{
  "top": "tikopia_suu",
  "files": [
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/sram_512x64.v",
    "build/eco/src/rtl/mux_tree.v",
    "build/eco/src/rtl/cost_merge.v",
    "build/eco/src/rtl/coarse_store.v",
    "build/eco/src/rtl/depth_divider.v",
    "build/eco/src/rtl/subpixel_divider.v",
    "build/eco/src/rtl/depth_fifo.v",
    "build/eco/src/rtl/phase_delay.v",
    "build/eco/src/rtl/stream_input.v",
    "build/eco/src/rtl/slot_control.v",
    "build/eco/src/rtl/wake_control.v",
    "build/eco/src/rtl/settings_sync.v",
    "build/eco/src/rtl/ahb_registers.v",
    "build/eco/src/rtl/census.v",
    "build/eco/src/rtl/disparity_search.v",
    "build/eco/src/rtl/cost_accumulator.v",
    "build/eco/src/rtl/block_winner.v",
    "build/eco/src/rtl/unwrap.v",
    "build/eco/src/rtl/tikopia_suu.v"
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
      "build/eco/src/tb/ahb_master.sv",
      "build/eco/src/tb/axis_source.sv",
      "build/eco/src/tb/axis_sink.sv",
      "build/eco/src/tb/tikopia_suu_tb.sv"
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
      "+test=core_reset",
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

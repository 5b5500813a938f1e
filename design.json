{
  "top": "termite_rop",
  "files": [
    "rtl/termite_rop_pkg.sv",
    "rtl/axil_slave.sv",
    "rtl/blend_channel.sv",
    "rtl/blend_lane.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/destination_converter.sv",
    "rtl/forward_converter.sv",
    "rtl/hazard_tracker.sv",
    "rtl/lane_distributor.sv",
    "rtl/pipeline_delay.sv",
    "rtl/pixel_pipeline.sv",
    "rtl/prefix_adder.sv",
    "rtl/quad_input_stage.sv",
    "rtl/quad_skid_buffer.sv",
    "rtl/read_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/termite_rop.sv",
    "rtl/termite_rop_cfg.sv",
    "rtl/tile_buffer.sv",
    "rtl/tile_control.sv",
    "rtl/tile_mover.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_sram.sv",
    "rtl/write_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "termite_rop_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazard",
      "+test=extremes",
      "+test=revisit",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=queue_full",
      "+test=axil",
      "+test=errors",
      "+test=error_tile"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/termite_model.py",
  "macros": [
    "sram_1r1w_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/termite_rop.sdc"
    ]
  },
  "goal": {
    "figure": "bench_opaque_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

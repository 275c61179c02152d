{
  "top": "epd",
  "files": [
    "rtl/epd_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/epd.sv",
    "rtl/epd_slice.sv",
    "rtl/exponent_table.sv",
    "rtl/hyper_distribution.sv",
    "rtl/latent_broadcast.sv",
    "rtl/output_stage.sv",
    "rtl/parameter_gather.sv",
    "rtl/projection_array.sv",
    "rtl/reciprocal.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_pipeline.sv",
    "rtl/score_array.sv",
    "rtl/sequencer.sv",
    "rtl/slice_control.sv",
    "rtl/softmax.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/stage_pipe.sv",
    "rtl/stripe_handshake.sv",
    "rtl/sync_bit.sv",
    "rtl/value_array.sv",
    "rtl/weight_loader.sv",
    "rtl/window_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "epd_tb",
    "files": [
      "tb/epd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=edges",
      "+test=stalls",
      "+test=slice_weights",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=replies",
      "+test=replies +seed=2",
      "+test=stagger"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "epd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/epd/config.mk",
    "sdc": [
      "flow/sdc/epd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

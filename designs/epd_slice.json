{
  "top": "epd_slice",
  "files": [
    "rtl/epd_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/slice_control.sv",
    "rtl/window_walk.sv",
    "rtl/projection_array.sv",
    "rtl/score_array.sv",
    "rtl/exponent_table.sv",
    "rtl/reciprocal.sv",
    "rtl/softmax.sv",
    "rtl/value_array.sv",
    "rtl/output_stage.sv",
    "rtl/epd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "epd_tb",
    "files": [
      "rtl/apb_regs.sv",
      "rtl/epd.sv",
      "rtl/hyper_distribution.sv",
      "rtl/latent_broadcast.sv",
      "rtl/parameter_gather.sv",
      "rtl/reset_sync.sv",
      "rtl/sequencer.sv",
      "rtl/stage_pipe.sv",
      "rtl/stripe_handshake.sv",
      "rtl/sync_bit.sv",
      "rtl/weight_loader.sv",
      "tb/epd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/epd_slice/config.mk",
    "sdc": [
      "flow/sdc/epd_slice_func.sdc"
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

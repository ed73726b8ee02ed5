{
  "top": "moldavite_ffe",
  "files": [
    "build/eco/capture_stride/rtl/ffe_pkg.sv",
    "build/eco/capture_stride/rtl/ffe_clock_gate.sv",
    "build/eco/capture_stride/rtl/ffe_sync.sv",
    "build/eco/capture_stride/rtl/ffe_reset_sync.sv",
    "build/eco/capture_stride/rtl/ffe_handshake.sv",
    "build/eco/capture_stride/rtl/ffe_pp_select.sv",
    "build/eco/capture_stride/rtl/ffe_compressor_tree.sv",
    "build/eco/capture_stride/rtl/ffe_prefix_adder.sv",
    "build/eco/capture_stride/rtl/ffe_tile.sv",
    "build/eco/capture_stride/rtl/ffe_ingress.sv",
    "build/eco/capture_stride/rtl/ffe_multiples.sv",
    "build/eco/capture_stride/rtl/ffe_coeff.sv",
    "build/eco/capture_stride/rtl/ffe_slicer.sv",
    "build/eco/capture_stride/rtl/ffe_egress.sv",
    "build/eco/capture_stride/rtl/ffe_capture_ram.sv",
    "build/eco/capture_stride/rtl/ffe_capture.sv",
    "build/eco/capture_stride/rtl/ffe_regs.sv",
    "build/eco/capture_stride/rtl/moldavite_ffe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "moldavite_ffe_tb",
    "files": [
      "build/eco/capture_stride/tb/models/fakeram_256x128.v",
      "build/eco/capture_stride/tb/moldavite_ffe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=commit",
      "+test=core_reset",
      "+test=reset_commit",
      "+test=reset_capture",
      "+test=capture",
      "+test=extremes",
      "+test=stride_capture +seed=6 +cfg_phase_ns=3.17",
      "+test=stride_long +seed=7 +cfg_phase_ns=1.94 +cfg_period_ns=4.97",
      "+test=stride_reset +seed=8 +cfg_phase_ns=0.91 +cfg_period_ns=5.03"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/capture_stride/model/ffe_model.py",
  "macros": [
    "fakeram_256x128",
    "ffe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moldavite_ffe/config.mk",
    "sdc": [
      "constraints/moldavite_ffe/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "moldavite_ffe",
  "files": [
    "build/eco/reset_flag/rtl/ffe_pkg.sv",
    "build/eco/reset_flag/rtl/ffe_clock_gate.sv",
    "build/eco/reset_flag/rtl/ffe_sync.sv",
    "build/eco/reset_flag/rtl/ffe_reset_sync.sv",
    "build/eco/reset_flag/rtl/ffe_handshake.sv",
    "build/eco/reset_flag/rtl/ffe_pp_select.sv",
    "build/eco/reset_flag/rtl/ffe_compressor_tree.sv",
    "build/eco/reset_flag/rtl/ffe_prefix_adder.sv",
    "build/eco/reset_flag/rtl/ffe_tile.sv",
    "build/eco/reset_flag/rtl/ffe_ingress.sv",
    "build/eco/reset_flag/rtl/ffe_multiples.sv",
    "build/eco/reset_flag/rtl/ffe_coeff.sv",
    "build/eco/reset_flag/rtl/ffe_slicer.sv",
    "build/eco/reset_flag/rtl/ffe_egress.sv",
    "build/eco/reset_flag/rtl/ffe_capture_ram.sv",
    "build/eco/reset_flag/rtl/ffe_capture.sv",
    "build/eco/reset_flag/rtl/ffe_regs.sv",
    "build/eco/reset_flag/rtl/moldavite_ffe.sv"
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
      "build/eco/reset_flag/tb/models/fakeram_256x128.v",
      "build/eco/reset_flag/tb/moldavite_ffe_tb.sv"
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
      "+test=stride_reset +seed=8 +cfg_phase_ns=0.91 +cfg_period_ns=5.03",
      "+test=reset_flag +seed=9 +cfg_phase_ns=2.37"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/reset_flag/model/ffe_model.py",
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

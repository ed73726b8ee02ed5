{
  "top": "ffe_tile",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/ffe_clock_gate.sv",
    "rtl/ffe_pp_select.sv",
    "rtl/ffe_compressor_tree.sv",
    "rtl/ffe_prefix_adder.sv",
    "rtl/ffe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ffe_tile_tb",
    "files": [
      "tb/ffe_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=bubbles +seed=2",
      "+test=digits",
      "+test=extremes",
      "+test=reset",
      "+test=reset_random +seed=3",
      "+test=reset_random +seed=4",
      "+test=mixed +seed=5",
      "+test=mixed +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ffe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ffe_tile/config.mk",
    "sdc": [
      "constraints/ffe_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

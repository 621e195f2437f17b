{
  "top": "pst_top",
  "files": [
    "rtl/pst_clock_gate.sv",
    "rtl/pst_sram_256x128.sv",
    "rtl/pst_sram_256x64.sv",
    "rtl/pst_cell.sv",
    "rtl/pst_tile_reduce.sv",
    "rtl/pst_tile.sv",
    "rtl/pst_config.sv",
    "rtl/pst_window_store.sv",
    "rtl/pst_stream_buffer.sv",
    "rtl/pst_ingress.sv",
    "rtl/pst_feeder.sv",
    "rtl/pst_broadcast.sv",
    "rtl/pst_reduce.sv",
    "rtl/pst_decide.sv",
    "rtl/pst_egress.sv",
    "rtl/pst_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pst_tb",
    "files": [
      "model/pst_model_pkg.sv",
      "tb/pst_tb_pkg.sv",
      "tb/pst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=corner +seed=1",
      "+test=hazard +seed=1",
      "+test=reset +seed=1",
      "+test=config +seed=1",
      "+test=malformed +seed=1",
      "+test=backpressure +seed=1",
      "+test=scoring +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep +seed=1"
    ],
    "defines": [
      "PST_SPLIT_BANKS"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "pst_tile",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pst_top_split_1500.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  },
  "defines": [
    "PST_SPLIT_BANKS"
  ]
}

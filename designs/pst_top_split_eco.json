{
  "top": "pst_top",
  "files": [
    "build/pst_top_split_eco/rtl/pst_clock_gate.sv",
    "build/pst_top_split_eco/rtl/pst_sram_256x128.sv",
    "build/pst_top_split_eco/rtl/pst_sram_256x64.sv",
    "build/pst_top_split_eco/rtl/pst_cell.sv",
    "build/pst_top_split_eco/rtl/pst_tile_reduce.sv",
    "build/pst_top_split_eco/rtl/pst_tile.sv",
    "build/pst_top_split_eco/rtl/pst_config.sv",
    "build/pst_top_split_eco/rtl/pst_window_store.sv",
    "build/pst_top_split_eco/rtl/pst_stream_buffer.sv",
    "build/pst_top_split_eco/rtl/pst_ingress.sv",
    "build/pst_top_split_eco/rtl/pst_feeder.sv",
    "build/pst_top_split_eco/rtl/pst_broadcast.sv",
    "build/pst_top_split_eco/rtl/pst_reduce.sv",
    "build/pst_top_split_eco/rtl/pst_decide.sv",
    "build/pst_top_split_eco/rtl/pst_egress.sv",
    "build/pst_top_split_eco/rtl/pst_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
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
      "constraints/pst_top.sdc"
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

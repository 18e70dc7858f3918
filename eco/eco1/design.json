{
  "top": "prc",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_reset.sv",
    "rtl/axis_ingress.sv",
    "build/eco1/src/rtl/cfg_parser.sv",
    "rtl/coef_store.sv",
    "rtl/poly_engine.sv",
    "rtl/sine_table.sv",
    "rtl/beam_lane.sv",
    "rtl/lane_xbar.sv",
    "rtl/weight_bank.sv",
    "rtl/precoder_unit.sv",
    "rtl/axis_egress.sv",
    "rtl/return_link.sv",
    "rtl/prc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_q_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prc_tb",
    "files": [
      "build/eco1/src/model/prc_model.sv",
      "build/eco1/src/tb/prc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=packets",
      "+test=banks",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_sweep",
      "+test=div_sync",
      "+test=status",
      "+test=segments",
      "+test=sets",
      "+test=commands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/prc_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/prc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps_per_beam",
    "claimed": 35.16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "glasgow_qe",
  "files": [
    "rtl/qe_pkg.sv",
    "rtl/qe_reset_sync.sv",
    "rtl/qe_clock_gate.sv",
    "rtl/qe_sram_256x64.sv",
    "rtl/qe_sram_64x256.sv",
    "rtl/qe_lane.sv",
    "rtl/qe_lane_pool.sv",
    "rtl/qe_cmd_chain.sv",
    "rtl/qe_res_chain.sv",
    "rtl/qe_config.sv",
    "rtl/qe_remainder.sv",
    "rtl/qe_divider.sv",
    "rtl/qe_merge.sv",
    "rtl/glasgow_qe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "glasgow_qe_tb",
    "files": [
      "tb/qe_tb_source.sv",
      "tb/qe_tb_sink.sv",
      "tb/glasgow_qe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=single",
      "+test=errors",
      "+test=barrier",
      "+test=chain",
      "+test=stall",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=edges",
      "+test=long_pass"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/glasgow_qe_func.sdc"
    ]
  },
  "goal": {
    "figure": "quotient_lane_cycles_per_coefficient",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

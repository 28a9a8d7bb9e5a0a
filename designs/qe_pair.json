{
  "top": "qe_pair",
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
    "rtl/glasgow_qe.sv",
    "rtl/pair/qe_tap_buffer.sv",
    "rtl/pair/qe_pair.sv"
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
    "top": "qe_pair_tb",
    "files": [
      "tb/qe_tb_source.sv",
      "tb/qe_tb_sink.sv",
      "tb/pair/qe_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=batch",
      "+test=cases",
      "+test=mirror",
      "+test=long",
      "+test=edges",
      "+test=chain",
      "+test=reset_row",
      "+test=reset_pair"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qe_model.py",
  "macros": [
    "glasgow_qe",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair/config.mk",
    "sdc": [
      "constraints/qe_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

rtl/qe_pkg.sv
rtl/qe_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/qe_cmd_chain.sv
rtl/qe_res_chain.sv
tests/unit/qe_chain_source.sv
tests/unit/qe_chain_sink.sv
tests/unit/qe_chain_tb.sv

rtl/qe_pkg.sv
rtl/qe_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/qe_lane.sv
rtl/qe_lane_pool.sv
tests/unit/qe_lane_tb.sv

rtl/qe_pkg.sv
rtl/qe_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_64x256.sv
rtl/qe_sram_64x256.sv
rtl/qe_remainder.sv
tests/unit/qe_core_models.sv
tests/unit/qe_remainder_tb.sv

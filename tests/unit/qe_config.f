rtl/qe_pkg.sv
rtl/qe_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv
rtl/qe_sram_64x256.sv
rtl/qe_sram_256x64.sv
rtl/qe_config.sv
tests/unit/qe_config_tb.sv

rtl/qe_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x64.sv
rtl/qe_clock_gate.sv
rtl/qe_sram_256x64.sv
rtl/qe_merge.sv
tests/unit/qe_core2_models.sv
tests/unit/qe_merge_tb.sv

source flow/pair/floorplan.tcl
source flow/pair/pins.tcl
source flow/pair/pdn.tcl

# The chip grid's layers have no resistance in the platform's settings.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
write_db $::env(RESULTS)/floorplan.odb

source flow/pair/route.tcl
write_db $::env(RESULTS)/qe_pair.odb
write_def $::env(RESULTS)/qe_pair.def
write_verilog $::env(RESULTS)/qe_pair.v

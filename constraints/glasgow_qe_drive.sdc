# PORT DRIVERS AND LOADS
# Every port is driven and loaded as by the neighbor's port buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

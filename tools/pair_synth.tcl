# LIBRARIES
set_thread_count $::env(NUM_CORES)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# DESIGN
# Each instance is a hardened block, so its RTL is read only for its ports.
read_rtl -top $::env(DESIGN_NAME) -blackbox glasgow_qe {*}$::env(RTL_FILES)
set_design_rules -same_polarity -keep_macros

# The tap buffers are the strip's function and must keep their cell.
set_dont_touch [get_cells -hierarchical *u_buffer]

# SYNTHESIS
synthesize
report_results
report_cell_usage > $::env(SYNTH_DIR)/cell_usage.rpt
write_netlist $::env(SYNTH_DIR)/synth.v

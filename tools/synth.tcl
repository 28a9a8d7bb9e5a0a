# LIBRARIES
set_thread_count $::env(NUM_CORES)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)

# REGISTERS
# Keep every register the RTL writes, so that equivalence and sign-off pair
# them by name; this must precede linking.
set_register_policy keep
set_keep_registers
# Memories stay while the units that read them are still being written.
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# The estimate came out 150 to 200 ps faster than placed timing on the lanes'
# adders, so synthesis builds against 150 ps more setup uncertainty than the
# constraints give.
set_clock_uncertainty -setup 170 [get_clocks clk]

# Clock gates that are enabled in every state would otherwise be folded away.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $::env(SYNTH_DIR)/stages

report_results
report_cell_usage > $::env(SYNTH_DIR)/cell_usage.rpt

# SLVT SHARE
set cells 0
set slvt_cells 0
set usage [open $::env(SYNTH_DIR)/cell_usage.rpt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count threshold]} {
        incr cells $count
        if {$threshold eq "SL"} {
            incr slvt_cells $count
        }
    }
}
close $usage
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt_cells $cells $slvt_share]
if {$slvt_share > 32} {
    error "SLVT cells exceed 32% of the standard cells"
}
report_design_area > $::env(SYNTH_DIR)/area.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/checks.rpt
write_netlist $::env(SYNTH_DIR)/synth.v

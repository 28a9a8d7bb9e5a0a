# DESIGN
# Only this corner's libraries are loaded. With a second corner in the
# session, every model takes the slow corner's clock-to-output.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Cells that the libraries lack would leave their paths out of the model.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set missing {}
dict for {name master} $masters {
    set signal_terms 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_terms
        }
    }
    if {$signal_terms && [get_lib_cells -quiet */$name] eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "Views: the $::env(CORNER) libraries lack [join [lsort $missing] {, }]"
}

# PARASITICS
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# MEAN CLOCK ARRIVAL
# A level above times the block by this model, where the registers are
# hidden, so the port budgets' reference point is handed off with it.
# It is measured at the transition that the row's clock tap gives the clock
# pin, which moves it by about a quarter of that transition. The model itself
# is written at an ideal edge, since its arcs take the transition as an index.
set_input_transition $::env(CLOCK_PIN_TRANSITION) [get_ports clk]
set arrival [open $::env(ARRIVAL) w]
puts $arrival [format "set block_clock_arrival(%s) %.2f" $::env(CORNER) [mean_clock_arrival clk]]
close $arrival
set_input_transition 0 [get_ports clk]

# MODEL
write_timing_model -library_name glasgow_qe_$::env(CORNER) -cell_name glasgow_qe $::env(MODEL)
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

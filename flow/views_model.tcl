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
# hidden, so the port budgets' reference point is handed off with it. It is
# measured at the transition that the row's clock tap gives the clock pin,
# which moves it by about a quarter of that transition. The model itself is
# written at an ideal edge, since its arcs take the transition as an index.
#
# The mean early and mean late arrivals are handed off beside the midpoint,
# because a level above needs them as the timer takes them in hold and setup
# checks. Early and late clock paths also differ in transition and pin load,
# so at SS they lie about 7.6% either side of the midpoint, not the 5% of
# the derates.
set_input_transition $::env(CLOCK_PIN_TRANSITION) [get_ports clk]
set early_arrivals {}
set late_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue

    # Clock gates pass the clock on and are not its sinks.
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {$gate} continue

    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "Views: no rising clock arrival at [get_full_name $pin]: $text"
    }
    lappend early_arrivals $early
    lappend late_arrivals $late
}
if {![llength $late_arrivals]} {
    error "Views: no register found on clk"
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set early [mean $early_arrivals]
set late [mean $late_arrivals]
set corner $::env(CORNER)
set arrival [open $::env(ARRIVAL) w]
puts $arrival [format "set block_clock_arrival(%s) %.2f" $corner [expr {($early + $late) / 2}]]
puts $arrival [format "set block_clock_arrival_early(%s) %.2f" $corner $early]
puts $arrival [format "set block_clock_arrival_late(%s) %.2f" $corner $late]
close $arrival
puts "clock arrival at $corner: [llength $late_arrivals] registers, early [format %.2f $early], late [format %.2f $late]"
set_input_transition 0 [get_ports clk]

# MODEL
write_timing_model -library_name glasgow_qe_$::env(CORNER) -cell_name glasgow_qe $::env(MODEL)
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

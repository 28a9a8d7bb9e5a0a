# DESIGN
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set views $::env(VIEWS)

# PARASITICS
# Only the routed database is extracted. A clock tree database gets placement
# estimates, for trying the views out before routing.
if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/glasgow_qe.spef
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement -spef_file $views/glasgow_qe.spef
}

# NETLIST
# Taps, fillers and decaps have no signal pins and stay out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signal_terms 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_terms
        }
    }
    if {!$signal_terms} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $views/glasgow_qe.v

# ABSTRACT
# Each routing layer in use is blocked over the whole die, so that the chip
# routes over the block only on M8 and M9. The clock pin is marked as a
# clock for the chip's router, since the database holds it as a signal.
[[ord::get_db_block] findBTerm clk] setSigType CLOCK
write_abstract_lef -bloat_occupied_layers $views/glasgow_qe.lef

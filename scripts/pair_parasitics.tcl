# DESIGN
read_db $::env(PAIR_DATABASE)

# PARASITICS
# Only the strip's nets carry wires. The seam and the outer pins join the
# blocks' pins by touching shapes, so those nets have no wire of their own.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PAIR_SPEF)

# NETLIST
# Taps, fillers and decaps have no signal pins and stay out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set signal_terms 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_terms
        }
    }
    if {!$signal_terms} {
        lappend physical [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(PAIR_NETLIST)

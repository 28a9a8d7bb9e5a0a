# MEMORY CLOCKS
# Each memory hangs on the leaf of the register tree nearest its clock pin.
# Leaves are searched from the clock port through buffers and inverters
# only, so that no memory lands behind a clock gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && $driver ne "NULL" && [lsearch -exact -index 2 $leaves $net] < 0} {
            set box [[$driver getInst] getBBox]
            lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
        }
    }
}
if {[llength $leaves] == 0} {
    error "Clock finish: the tree has no leaf buffers"
}

foreach name $::memory_clock_pins {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    $clock_pin connect [lindex $best 1]
    puts [format "Clock finish: %s on %s, %.1f um away" $name [[lindex $best 1] getName] \
        [expr {[lindex $best 0] / double($dbu)}]]
}

foreach cell [get_cells clock_trunk_*] {
    unset_dont_touch $cell
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which the tree has
# just set.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

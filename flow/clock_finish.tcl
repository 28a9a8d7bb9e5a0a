# MEMORY CLOCKS
# Each memory gets a buffer of its own at its clock pin, first fed from the
# net nearest to it one level above the register leaves. The search runs from
# the clock port through buffers and inverters only, so that no memory lands
# behind a clock gate. The buffer moves to its own branch once the timing
# after the tree is known (below).
source $::env(DESIGN_DIR)/keep_out.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keep_out [macro_keep_out $block [expr {round($::env(MACRO_HALO) * $dbu)}]]

set parents {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        foreach load [$output getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                incr leaf_loads
                break
            }
        }
    }
    if {$leaf_loads > 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend parents [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
            }
        }
    }
}
if {[llength $parents] == 0} {
    error "Clock finish: the tree has no level above its leaves"
}

set k 0
foreach name $::memory_clock_pins {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach parent $parents {
        lassign $parent parent_x parent_y net
        set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set net [lindex $best 1]
    $clock_pin connect $net
    lassign [free_point $x $y $keep_out $core $dbu] x y
    insert_buffer -buffer_cell [lindex $::env(MEMORY_CLOCK_CELLS) 0] -load_pins [get_pins [string map {\\ {}} $name]/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name memory_clock_$k -net_name memory_clock_$k
    puts [format "Clock finish: %s fed from %s, %.1f um away" $name [$net getName] \
        [expr {[lindex $best 0] / double($dbu)}]]
    incr k
}
detailed_placement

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

# MEMORY CLOCK BRANCHES
# The wrapper registers drive the memory pins through one inverter, against
# 50 ps of hold and the memories' 10% derate. Hung beside its registers'
# leaves, a memory was clocked 34 to 51 ps after them at FF, on a branch that
# shared only the trunk with them, and its inputs took 4,122 hold buffers
# (layout h1). Each memory's buffer is therefore tried on every tree net
# above those registers and short of a clock gate, in each cell of
# MEMORY_CLOCK_CELLS, and stays where the memory's inputs fall least short of
# the hold margin. The skew limit bounds how early a memory may come: at most
# MEMORY_CLOCK_LEAD before the latest register on the slow estimate, and no
# later than that register. Where no branch arrives inside that window, the
# one nearest to it is taken. A branch that slows the net's other loads by
# more than MEMORY_CLOCK_SLOWING is passed by, so that the tree above the
# registers keeps its balance.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc ungated_clock_nets {register} {
    set nets {}
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set nets {}
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $nets
}

proc memory_input_registers {memory} {
    set registers [dict create]
    foreach iterm [$memory getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            set driver [net_driver $net]
            if {$driver eq ""} continue
            if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                lappend nets [[$driver findITerm A] getNet]
            } elseif {[[$driver getMaster] isSequential]} {
                dict set registers [$driver getName] $driver
            }
        }
    }
    return [dict values $registers]
}

set memory_pins [lmap name $::memory_clock_pins { string map {\\ {}} $name/clk }]
set latest 0
foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] in $memory_pins} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set latest [expr {max($latest, $arrival)}]
    }
}
set floor [expr {$latest - $::env(MEMORY_CLOCK_LEAD)}]
set margin $::env(HOLD_SLACK_MARGIN)
set db [ord::get_db]

foreach name $::memory_clock_pins {
    set memory [$block findInst $name]
    set memory_name [string map {\\ {}} $name]
    set buffer [net_driver [[$memory findITerm clk] getNet]]
    set buffer_input [$buffer findITerm A]
    set first [$buffer_input getNet]
    set inputs [get_pins -of_objects [get_cells $memory_name] -filter "direction == input"]
    set inputs [lmap pin $inputs { expr {[get_property $pin lib_pin_name] eq "clk" ? [continue] : $pin} }]

    set nets [dict create [$first getName] $first]
    foreach register [memory_input_registers $memory] {
        foreach net [ungated_clock_nets $register] {
            dict set nets [$net getName] $net
        }
    }

    $buffer_input disconnect
    estimate_parasitics -placement
    set best {}
    dict for {net_name net} $nets {
        set probe {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match memory_clock_* [[$iterm getInst] getName]]} {
                set probe [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
                break
            }
        }
        if {$probe eq {}} continue
        set before [get_property $probe arrival_max_rise]
        $buffer_input connect $net
        foreach cell $::env(MEMORY_CLOCK_CELLS) {
            $buffer swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set arrival [get_property [get_pins $memory_name/clk] arrival_max_rise]
            set slowing [expr {[get_property $probe arrival_max_rise] - $before}]
            if {$slowing > $::env(MEMORY_CLOCK_SLOWING)} continue
            set miss [expr {max($floor - $arrival, $arrival - $latest, 0)}]
            set shortfall 0
            foreach pin $inputs {
                set slack [get_property $pin slack_min]
                if {$slack < $margin} {
                    set shortfall [expr {$shortfall + $margin - $slack}]
                }
            }
            if {$best eq {} || $miss < [lindex $best 0]
                    || ($miss == [lindex $best 0] && $shortfall < [lindex $best 1])} {
                set best [list $miss $shortfall $net $cell $arrival]
            }
        }
        $buffer_input disconnect
    }
    if {$best eq {}} {
        error "Clock finish: every branch for $memory_name slows its net by more than $::env(MEMORY_CLOCK_SLOWING) ps"
    }
    lassign $best miss shortfall net cell arrival
    $buffer swapMaster [$db findMaster $cell]
    $buffer_input connect $net
    puts [format "Clock finish: %s on %s through %s, %.1f ps (%.1f ps outside the window), %.0f ps short of the hold margin" \
        $memory_name [$net getName] $cell $arrival $miss $shortfall]
}
detailed_placement
estimate_parasitics -placement
report_clock_latency

source $::env(DESIGN_DIR)/scan_restitch.tcl

# PORT REGISTER FLOOR
# The west port registers hang from the first leaves of the tree and came
# within 3 ps of the 300 ps floor after routing. A leaf's port registers that
# arrive less than CLOCK_FLOOR_MARGIN above the floor here, on nominal
# slow-corner delays and estimated wires, get a buffer of their own, which
# adds about 18 ps after routing. The estimate here reads the port registers'
# clock pins about 20 ps later than extraction after routing does (layout
# r6a: 320.6 ps here, 300.8 ps routed).
set floor [expr {300 + $::env(CLOCK_FLOOR_MARGIN)}]
unset_timing_derate

# Port registers as the clock tree check counts them: every flop that an
# input port reaches, or that reaches an output port, through logic alone.
set port_flops {}
foreach port [get_ports {cmd_* res_* scan_in* scan_out* rst}] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend port_flops $inst
        }
    }
}
set early_leaves [dict create]
foreach register [lsort -unique $port_flops] {
    set pin [get_pins [string map {\\ {}} [$register getName]]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "Clock floor: [get_full_name $pin] has no clock arrival"
    }
    if {$arrival < $floor} {
        set leaf [[[$register findITerm CLK] getNet] getName]
        dict lappend early_leaves $leaf [list $register $pin $arrival]
    }
}

set k 0
dict for {leaf sinks} $early_leaves {
    set x 0
    set y 0
    foreach sink $sinks {
        set box [[lindex $sink 0] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [free_point $x $y $keep_out $core $dbu] x y
    insert_buffer -buffer_cell $::env(CLOCK_FLOOR_CELL) -load_pins [lmap sink $sinks { lindex $sink 1 }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_floor_$k -net_name clock_floor_$k
    puts [format "Clock floor: %d port registers of %s from %.1f ps" [llength $sinks] $leaf \
        [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]]]
    incr k
}
puts "Clock floor: $k leaves buffered"
if {$k > 0} {
    detailed_placement
}
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_latency

# REPAIR
# The tree as built, before repair, for measuring the hold that repair is
# asked to fix.
write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
repair_timing_helper
detailed_placement

# PORT BUFFERS
# Repair can take the buffer off an input port and leave logic straight on
# the pin, where the neighbor's driver sees it. Such a port gets a buffer
# again beside its pin.
set port_buffer_cell BUFx2_ASAP7_75t_R
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax]))}]
    lassign [free_point $x $y $keep_out $core $dbu] x y
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer_$count -net_name port_buffer_$count
    puts "Clock finish: [$bterm getName] buffered again"
    incr count
}
puts "Clock finish: $count input ports buffered again"
if {$count > 0} {
    detailed_placement
}

# RESET PATH
# The reset has 425 ps of setup budget in layout and none for hold, and its
# register comes about 35 ps after the mean arrival at FF, so repair leaves
# its path a few ps short of the hold margin. Repair after global routing
# then took a buffer off it for setup on its estimates, and sign-off missed
# hold there by 0.8 to 1.9 ps (layouts h3 and h4). The path keeps its
# buffers from here on.
set reset_buffers {}
set nets [list [[$block findBTerm rst] getNet]]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend reset_buffers [string map {\\ {}} [$inst getName]]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
foreach name $reset_buffers {
    set_dont_touch [get_cells $name]
}
puts "Clock finish: [llength $reset_buffers] buffers on the reset's path kept"

check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# MEMORY CLOCKS
# Each memory gets a buffer of its own at its clock pin, fed from the net
# nearest to it MEMORY_CLOCK_LEVELS levels above the register leaves. The search runs from the clock port through
# buffers and inverters only, so that no memory lands behind a clock gate.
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

# Each further level of MEMORY_CLOCK_LEVELS moves the search one buffer up
# the tree, short of the trunk.
proc level_up {parents} {
    set upper {}
    foreach net [lsort -unique [lmap parent $parents { lindex $parent 2 }]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [string match clock_trunk_* [$driver getName]]} continue
            dict set upper [[[$driver findITerm A] getNet] getName] [[$driver findITerm A] getNet]
        }
    }
    set found {}
    dict for {name net} $upper {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
            }
        }
    }
    return $found
}

proc nearest_net {parents x y} {
    set best ""
    foreach parent $parents {
        lassign $parent parent_x parent_y net
        set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return $best
}

set leaf_parents $parents
for {set level 1} {$level < $::env(MEMORY_CLOCK_LEVELS)} {incr level} {
    set parents [level_up $parents]
    if {[llength $parents] == 0} {
        error "Clock finish: the tree has no level $level above its leaves"
    }
}
set higher_parents [level_up $parents]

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
    insert_buffer -buffer_cell $::env(MEMORY_CLOCK_CELL) -load_pins [get_pins [string map {\\ {}} $name]/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name memory_clock_$k -net_name memory_clock_$k
    puts [format "Clock finish: %s fed from %s, %.1f um away" $name [$net getName] \
        [expr {[lindex $best 0] / double($dbu)}]]
    incr k
}

# A memory that the estimate puts earlier than MEMORY_CLOCK_EARLIEST (ps,
# nominal SS) goes back beside its register leaves: routing then brings it
# about 17 ps earlier still, below the balanced registers (layout t12: six
# memories at 290.8 to 314.5 ps against registers from 322.9 ps).
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set moved 0
foreach name $::memory_clock_pins {
    set memory_pin [get_pins [string map {\\ {}} $name]/clk]
    set arrival [expr {[get_property $memory_pin arrival_max_rise] / 1.05}]
    if {$arrival >= $::env(MEMORY_CLOCK_EARLIEST)} continue
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach parent $leaf_parents {
        lassign $parent parent_x parent_y net
        set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set buffer_input ""
    foreach iterm [[[[$block findInst $name] findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer_input [[$iterm getInst] findITerm A]
        }
    }
    if {$buffer_input eq ""} {
        error "Clock finish: $name has no clock buffer"
    }
    $buffer_input disconnect
    $buffer_input connect [lindex $best 1]
    puts [format "Clock finish: %s at %.1f ps goes back beside its leaves, on %s" $name $arrival [[lindex $best 1] getName]]
    incr moved
}
puts "Clock finish: $moved memories back beside their leaves"

# A memory that the estimate puts later than MEMORY_CLOCK_LATEST goes one
# level further up, unless that brings it before MEMORY_CLOCK_EARLIEST. The
# late memories took most of the memory inputs' hold buffers: in layout u1
# the four memories routed at 335.6 to 342.6 ps took 644 of 1,686, the four
# at 308.4 to 317.3 ps took 189.
proc memory_arrival {name} {
    estimate_parasitics -placement
    return [expr {[get_property [get_pins [string map {\\ {}} $name]/clk] arrival_max_rise] / 1.05}]
}
set raised 0
foreach name $::memory_clock_pins {
    set arrival [memory_arrival $name]
    if {$arrival <= $::env(MEMORY_CLOCK_LATEST) || [llength $higher_parents] == 0} {
        puts [format "Clock finish: %s at %.1f ps" $name $arrival]
        continue
    }
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set best [nearest_net $higher_parents [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer_input ""
    foreach iterm [[[[$block findInst $name] findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer_input [[$iterm getInst] findITerm A]
        }
    }
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect [lindex $best 1]
    set raised_arrival [memory_arrival $name]
    if {$raised_arrival < $::env(MEMORY_CLOCK_EARLIEST)} {
        $buffer_input disconnect
        $buffer_input connect $old_net
        puts [format "Clock finish: %s at %.1f ps stays, %.1f ps one level up" $name $arrival $raised_arrival]
        continue
    }
    puts [format "Clock finish: %s at %.1f ps goes one level up, on %s, to %.1f ps" $name $arrival [[lindex $best 1] getName] $raised_arrival]
    incr raised
}
puts "Clock finish: $raised memories one level further up"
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
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

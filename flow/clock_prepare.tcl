# PORT REGISTERS AT THEIR PINS
# Each port's buffers and register go to the core edge beside the pin. A pin
# that faces a macro gets the nearest free point past the macro's halo, along
# the edge or inward. The legalizer then packs them and moves other cells
# aside.
source $::env(DESIGN_DIR)/port_registers.tcl
source $::env(DESIGN_DIR)/keep_out.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

set keep_out [macro_keep_out $block $halo]

set port_paths [port_register_paths $block]
foreach path $port_paths {
    lassign $path bterm cells registers
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] <= [$die xMin]} {
        set x [$core xMin]
    } elseif {[$pin xMax] >= [$die xMax]} {
        set x [$core xMax]
    } elseif {[$pin yMin] <= [$die yMin]} {
        set y [$core yMin]
    } else {
        set y [$core yMax]
    }
    lassign [free_point $x $y $keep_out $core $dbu] x y
    foreach inst [concat $cells $registers] {
        set master [$inst getMaster]
        set cell_x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set cell_y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
    }
}
puts "Port registers: [llength $port_paths] ports moved to their pins"

# MEMORY CLOCKS
# The memories leave the clock net while the tree is built, so that the tree
# builder gives them no tree of their own, and join the register tree after.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        error "Clock prepare: memory [$inst getName] has no clock"
    }
    lappend ::memory_clock_pins [$inst getName]
    $clock_pin disconnect
}
puts "Clock prepare: [llength $::memory_clock_pins] memory clocks set aside"

# CLOCK TRUNK
# The trunk runs straight from the clock pin to the core centre, with its
# buffers evenly spaced and the first beside the pin. The tree builder keeps
# it and balances the tree below its last buffer.
set clock_pin [[$block findBTerm clk] getBBox]
set start_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set start_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set end_x [expr {([$core xMin] + [$core xMax]) / 2}]
set end_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Each new buffer takes over the loads of the net it is put on, so the trunk
# grows from the pin towards the centre, and its nets are read afterwards at
# the buffers' inputs.
set count $::env(CLOCK_TRUNK_BUFFERS)
set net clk
set trunk_buffers {}
for {set k 0} {$k < $count} {incr k} {
    set share [expr {double($k) / ($count - 1)}]
    set x [expr {$start_x + $share * ($end_x - $start_x)}]
    set y [expr {max($start_y + $share * ($end_y - $start_y), [$core yMin])}]
    lassign [free_point $x $y $keep_out $core $dbu] x y
    set buffer [insert_buffer -net $net -buffer_cell $::env(CLOCK_TRUNK_CELL) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_trunk_$k -net_name clock_trunk_$k]
    set name [get_full_name $buffer]
    lappend trunk_buffers $name
    set net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
}
set trunk_nets {}
foreach name $trunk_buffers {
    set_dont_touch [get_cells $name]
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $name/A]]]
}

# Double spacing on the trunk's nets up to the last buffer. The width stays
# single: M6 and M7 allow only 32 nm or 160 nm and up, and the router draws a
# wire of any other width without its rule.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
puts "Clock prepare: trunk of $count buffers on nets [join $trunk_nets {, }]"

detailed_placement

# Clock wires are priced as on M5, where most of the tree is routed.
set_wire_rc -clock -layer M5

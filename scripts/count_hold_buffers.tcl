# Hold buffers of a layout by the endpoint class that each one serves. A
# hold buffer is followed through other buffers to the pins it reaches; it
# counts once, for the class of the first endpoint found.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return memory_inputs
    }
    if {[$master isSequential]} {
        if {$pin eq "SI"} { return scan_shift }
        if {$pin eq "SE"} { return scan_enable }
        if {[string match port_* [$inst getName]] || [is_port_register $inst]} { return port_registers }
        return other_registers
    }
    return other_logic
}

# Port registers, as the layout's own script finds them.
source $::env(PORT_REGISTERS_TCL)
set ::port_registers [dict create]
foreach path [port_register_paths $block] {
    foreach register [lindex $path 2] { dict set ::port_registers [$register getName] 1 }
}
proc is_port_register {inst} {
    return [dict exists $::port_registers [$inst getName]]
}

set counts [dict create]
set areas [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set class ""
    set nets [list [[$inst findITerm Y] getNet]]
    set seen 0
    while {$class eq "" && [llength $nets] > 0 && $seen < 200} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr seen
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { set class output_ports }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || $class ne ""} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                set class [endpoint_class $iterm]
            }
        }
    }
    if {$class eq ""} { set class unresolved }
    dict incr counts $class
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}
puts [format "%-16s %7s %9s" class buffers area_um2]
dict for {class count} $counts {
    puts [format "%-16s %7d %9.1f" $class $count [dict get $areas $class]]
}
puts "hold buffers $total"

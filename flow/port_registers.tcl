# PORT REGISTERS
# A port register is a flop whose D pin an input port reaches, or whose
# output reaches an output port, through the port's buffers and inverters.
# Where the synchronous reset is folded into an input register, one gate
# stands between them and goes with the register. Clock, scan enable and
# scan ports have none. Each entry is the port, the cells between the pin
# and the registers, and the registers.
proc port_register_paths {block} {
    set paths {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {$name in {clk scan_en} || [string match scan_* $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "Port registers: $name is not connected"
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lassign [input_registers $net] cells registers
        } else {
            lassign [output_registers $net] cells registers
        }
        if {[llength $registers] == 0} {
            error "Port registers: no register behind port $name"
        }
        lappend paths [list $bterm $cells $registers]
    }
    return $paths
}

# Repeaters are followed on every branch, since hold repair splits a port's
# net into several chains and puts buffers behind the gate too.
proc input_registers {net} {
    lassign [repeater_tree $net] cells registers ends
    if {[llength $registers] > 0} {
        return [list $cells $registers]
    }

    # One gate deep
    foreach net $ends {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] || [is_repeater $inst]} continue
            lassign [repeater_tree [output_net $inst]] gate_cells gate_registers
            if {[llength $gate_registers] > 0} {
                lappend cells $inst {*}$gate_cells
                lappend registers {*}$gate_registers
            }
        }
    }
    return [list $cells $registers]
}

# Repeaters behind a net, the registers whose D pins they reach, and the
# nets that were passed.
proc repeater_tree {net} {
    set cells {}
    set registers {}
    set ends {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        lappend ends $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend registers $inst
            } elseif {[is_repeater $inst] && [llength $cells] < 64} {
                lappend cells $inst
                lappend nets [output_net $inst]
            }
        }
    }
    return [list $cells $registers $ends]
}

proc output_registers {net} {
    set cells {}
    for {set step 0} {$step < 16} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return [list $cells [list $inst]]
        }
        if {![is_repeater $inst]} break
        lappend cells $inst
        set net [input_net $inst]
    }
    return [list $cells {}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Class of every cell of a layout for the power table: memories, flops by how
# they are clocked, clock cells, hold buffers and other logic. A flop is
# gated when its clock, followed back through buffers and inverters, comes
# from a clock gate. A flop that synthesis built with an enable mux keeps
# $_DFFE_ in its name.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc clock_source {iterm} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return root }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return gate }
        if {![regexp {^(BUF|INV)} [$master getName]]} { return other }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} { return other }
    }
    error "Clock of [[$iterm getInst] getName] not traced within 64 levels"
}

set out [open $::env(OUT) w]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        set class memories
    } elseif {[string match ICG* $cell]} {
        set class clock_gates
    } elseif {[$master isSequential]} {
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq "gate"} {
            set class flops_gated
        } elseif {[string match {*$_DFFE_*} $name]} {
            set class flops_enable_mux
        } else {
            set class flops_every_cycle
        }
    } elseif {[string match hold* $name]} {
        set class hold_buffers
    } elseif {[regexp {^(clkbuf_|clock_trunk_|clock_floor_|memory_clock_|clkload)} $name]} {
        set class clock_tree
    } elseif {[regexp {^(FILLER|TAP|PHY|DECAP)} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        set class fill
    } else {
        set class other_logic
    }
    dict incr counts $class
    puts $out "[string map {\\ {}} $name]\t$class"
}
close $out
dict for {class count} $counts {
    puts "class $class $count"
}

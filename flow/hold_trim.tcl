# HOLD BUFFERS TRIMMED ON THE ROUTED LAYOUT
# Hold repair runs on the tree's estimate and again on the global routes,
# and pads each end to HOLD_SLACK_MARGIN on clock arrivals that routing and
# the clock balance then move. On the extracted layout of r8d after the clock
# balance, half of the chains of hold buffers had 34 ps or more of hold slack
# at FF. Each chain here loses buffers from its end while the hold slack
# through it stays above HOLD_TRIM_MARGIN, with HOLD_TRIM_GUARD in hand for
# the change in load and slew, at both corners. On extracted wires the
# project's hold slack came within a few ps of the sign-off command's (record
# r21), so the margin that repair keeps for routing is not needed here.
# Chains behind an input port keep HOLD_TRIM_PORT_MARGIN instead, since the
# abutted pair times those inputs tighter than the block does. The nets that
# change are routed again, and every end below HOLD_TRIM_MARGIN, or below
# HOLD_TRIM_PORT_MARGIN behind a chain input, then gets hold buffers again.
# The slack and the delays are measured at each corner in a session of its
# own (TRIM_STEP measure, with that corner's libraries alone), and the
# removals are made in a session with both (TRIM_STEP apply).
set measuring [expr {$::env(TRIM_STEP) eq "measure"}]
if {$measuring} {
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
} else {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {!$measuring} {
    source $::env(TRIM_HOOKS_TCL)
}

proc extract {spef} {
    global measuring
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    if {$measuring} {
        read_spef $spef
    } else {
        read_spef -corner slow $spef
        read_spef -corner fast $spef
    }
}
extract $::env(SPEF)

proc slack_through {name} {
    set value [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $value]} {
        return 1e9
    }
    return $value
}

proc delay_of {name} {
    set delays {}
    foreach property {arrival_min_rise arrival_min_fall} {
        lappend delays [expr {[get_property [get_pins $name/Y] $property] - [get_property [get_pins $name/A] $property]}]
    }
    return [tcl::mathfunc::max {*}$delays]
}

proc worst {which} {
    sta::redirect_string_begin
    report_worst_slack -$which -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {worst slack (?:min |max )?([-0-9.]+)} $text -> value]} {
        error "Hold trim: no worst slack in '$text'"
    }
    return $value
}

# CHAINS
# A chain runs from the first hold buffer after a driver to the last one
# before the loads; each buffer's driver and its single load are followed.
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        dict set buffers [$inst getName] $inst
    }
}
proc upstream {inst} {
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}
set chains {}
dict for {name inst} $buffers {
    if {[dict exists $buffers [upstream $inst]]} continue
    set chain [list $name]
    set current $inst
    while 1 {
        set loads [lmap iterm [[[$current findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] != 1 || ![dict exists $buffers [[lindex $loads 0] getName]]} break
        set current [lindex $loads 0]
        lappend chain [$current getName]
    }
    lappend chains $chain
}

# MEASURE
if {$measuring} {
    set out [open $::env(TRIM_TABLE) w]
    foreach chain $chains {
        set last [string map {\\ {}} [lindex $chain end]]
        puts -nonewline $out "[slack_through $last]"
        foreach name $chain {
            puts -nonewline $out " [delay_of [string map {\\ {}} $name]]"
        }
        puts $out ""
    }
    close $out
    puts "Hold trim: [llength $chains] chains measured"
    exit
}

# CHOICE
# The slack through a chain's last buffer covers every path through it; each
# removal takes that buffer's delay off every one of them, at each corner.
set margin [expr {$::env(HOLD_TRIM_MARGIN) + $::env(HOLD_TRIM_GUARD)}]
set port_margin [expr {$::env(HOLD_TRIM_PORT_MARGIN) + $::env(HOLD_TRIM_GUARD)}]

# A chain behind an input port starts on the port's net or behind the port's
# own buffer.
proc behind_input_port {inst} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^BUF} [[$driver getMaster] getName]] && [llength [[[$driver findITerm A] getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}
set port_chains 0
set tables {}
foreach table $::env(TRIM_TABLES) {
    set in [open $table]
    set lines [split [string trim [read $in]] \n]
    close $in
    if {[llength $lines] != [llength $chains]} {
        error "Hold trim: $table holds [llength $lines] chains, the layout [llength $chains]"
    }
    lappend tables $lines
}
set removals {}
set before_slack [worst min]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set spares {}
    set delays {}
    set chain_margin $margin
    if {[behind_input_port [dict get $buffers [lindex $chain 0]]]} {
        set chain_margin $port_margin
        incr port_chains
    }
    foreach lines $tables {
        set fields [lindex $lines $k]
        if {[llength $fields] != [llength $chain] + 1} {
            error "Hold trim: chain $k has [llength $chain] buffers, its line [llength $fields] fields"
        }
        lappend spares [expr {[lindex $fields 0] - $chain_margin}]
        lappend delays [lrange $fields 1 end]
    }
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
        set fits 1
        for {set corner 0} {$corner < [llength $tables]} {incr corner} {
            if {[lindex $delays $corner $position] > [lindex $spares $corner]} {
                set fits 0
            }
        }
        if {!$fits} break
        for {set corner 0} {$corner < [llength $tables]} {incr corner} {
            lset spares $corner [expr {[lindex $spares $corner] - [lindex $delays $corner $position]}]
        }
        lappend removals [lindex $chain $position]
    }
}
puts [format "Hold trim: %d hold buffers in %d chains, %d behind input ports, %d to remove; worst hold slack %.1f ps" \
    [dict size $buffers] [llength $chains] $port_chains [llength $removals] $before_slack]
if {[llength $removals] == 0} {
    write_db $::env(OUT)
    exit
}

# REMOVAL AND ROUTING
# The fillers come out first and go back at the end. The net that keeps a
# removed buffer's loads loses its wires and is routed again.
proc net_names_of {names pins} {
    set nets {}
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        foreach pin $pins {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

proc route_again {net_names} {
    set block [ord::get_db_block]
    foreach net_name $net_names {
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    set left [route_mend]
    if {$left > 0} {
        error "Hold trim: $left routing violations left"
    }
}

set fillers [lsort -unique [lmap inst [$block getInsts] { expr {[string match FILLER* [$inst getName]] ? [[$inst getMaster] getName] : [continue]} }]]
remove_fillers
set touched [net_names_of $removals {A Y}]
global_route -start_incremental
set cells [get_cells [lmap name $removals { string map {\\ {}} $name }]]
if {[llength $cells] != [llength $removals]} {
    error "Hold trim: [llength $removals] buffers to remove, [llength $cells] found"
}
remove_buffers $cells
route_again $touched
extract $::env(SPEF)

# A removal also changes the load and slew of the stage before it, which
# left a few ends short of the margin (layout r8d: 41 ends, the worst at
# -10.2 ps). Those get hold buffers again on the extracted wires, and so do
# ends that were short before the trim: left at their slack after the clock
# balance, they held sign-off's hold at FF to 3.8 ps (layout r13).
set floor $::env(HOLD_TRIM_MARGIN)
set repaired 0

# Ends behind a chain input are repaired to the port margin. Layout w1 left
# some at the general floor, and pair q21 then timed one at -0.4 ps flat.
# For the repair alone their minimum input delay comes earlier by the
# difference of the margins.
set port_lowering [expr {$::env(HOLD_TRIM_PORT_MARGIN) - $floor}]
set_input_delay {*}$outside -min [expr {$neighbor_early_launch - $port_lowering}] $chain_inputs
set removed_slack [worst min]
puts [format "Hold trim: after the removals, worst hold slack %.1f ps" $removed_slack]
if {$removed_slack < $floor} {
    set before [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    global_route -start_incremental
    repair_hold_ends $floor
    # Only the new buffers may move, since every other cell is routed.
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set added [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]} }]
    set repaired [llength $added]
    route_again [net_names_of $added {A Y}]
    extract $::env(SPEF)
}
set_input_delay {*}$outside -min $neighbor_early_launch $chain_inputs
filler_placement $fillers
check_placement

set hold [worst min]
set setup [worst max]
puts [format "Hold trim: %d buffers removed, %d put back by repair; worst hold slack %.1f ps, worst setup slack %.1f ps" \
    [llength $removals] $repaired $hold $setup]
write_db $::env(OUT)

# CLOCK BALANCE BY THRESHOLD VOLTAGE
# The cells at the two ends of the tree change their threshold voltage, which
# keeps their footprint and pins, so that placement and routing stay as they
# are. The latest leaves go to a faster flavor and the earliest to a slower
# one while the spread of all register and memory clock arrivals narrows.
# Each end tries the cells on its way up to the trunk in turn, nearest
# first, and keeps the first swap that moves its end inward without widening
# the spread, so that leaves tied at an end go one at a time. The memories
# are left out of the spread, and the cells above them keep their flavor,
# since a memory's lead over the registers that drive its inputs holds their
# hold time. A memory's own buffer gets faster when the memory comes after
# the latest register, and slower when it comes more than the skew aim
# before it. No swap may take a port register out of its window or any
# register over the cap. The trunk and the clock gates keep their cells. The design, its constraints and
# parasitics must be loaded.
namespace eval clock_balance {
    variable flavors {R L SL}

    proc arrival {pin} {
        set value [get_property [get_pins $pin] arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "Clock balance: no clock arrival at $pin"
        }
        return $value
    }

    # Earliest and latest arrival under a leaf driver.
    proc measure {name} {
        variable drivers
        variable ends
        set times [lmap pin [dict get $drivers $name] { arrival $pin }]
        dict set ends $name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }

    proc ends_below {cell} {
        variable below
        variable ends
        set low 1e9
        set high -1e9
        foreach name [dict get $below $cell] {
            lassign [dict get $ends $name] early late
            set low [expr {min($low, $early)}]
            set high [expr {max($high, $late)}]
        }
        return [list $low $high]
    }

    # The insertion aims: port registers within the port window, every
    # register below the cap.
    proc inside_window {cell} {
        variable below
        variable ends
        variable port_pins
        variable window
        lassign $window port_low port_high cap
        if {[lindex [ends_below $cell] 1] > $cap} {
            return 0
        }
        foreach name [dict get $below $cell] {
            if {![dict exists $port_pins $name]} continue
            foreach pin [dict get $port_pins $name] {
                set time [arrival $pin]
                if {$time < $port_low || $time > $port_high} {
                    return 0
                }
            }
        }
        return 1
    }

    proc spread {} {
        variable ends
        set low 1e9
        set high -1e9
        set first ""
        set last ""
        dict for {name range} $ends {
            lassign $range early late
            if {$early < $low} { set low $early; set first $name }
            if {$late > $high} { set high $late; set last $name }
        }
        return [list $low $high $first $last]
    }

    proc flavor_step {inst step} {
        variable flavors
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor]} {
            return ""
        }
        set index [expr {[lsearch $flavors $flavor] + $step}]
        if {$index < 0 || $index >= [llength $flavors]} {
            return ""
        }
        set master [[ord::get_db] findMaster $stem[lindex $flavors $index]]
        if {$master eq "NULL"} {
            return ""
        }
        return $master
    }

    proc path_up {name} {
        variable parents
        set path {}
        while {$name ne "" && ![string match clock_trunk_* $name]} {
            lappend path $name
            set name [dict get $parents $name]
        }
        return $path
    }

    proc try_swap {cell step} {
        variable below
        variable ends
        variable swaps
        variable tried
        if {[dict exists $tried $cell,$step]} {
            return 0
        }
        dict set tried $cell,$step 1
        set inst [[ord::get_db_block] findInst $cell]
        set master [flavor_step $inst $step]
        if {$master eq ""} {
            return 0
        }
        lassign [spread] low high
        lassign [ends_below $cell] group_low group_high
        set saved {}
        foreach name [dict get $below $cell] {
            dict set saved $name [dict get $ends $name]
        }
        set old [$inst getMaster]
        if {![$inst swapMaster $master]} {
            error "Clock balance: $cell does not take [$master getName]"
        }
        foreach name [dict get $below $cell] {
            measure $name
        }
        lassign [spread] new_low new_high
        lassign [ends_below $cell] new_group_low new_group_high
        set inward [expr {$step > 0 ? $group_high - $new_group_high : $new_group_low - $group_low}]
        if {$new_high - $new_low <= $high - $low + 0.01 && $inward > 0.5 && [inside_window $cell]} {
            lappend swaps [list $cell [$old getName] [$master getName]]
            return 1
        }
        $inst swapMaster $old
        dict for {name range} $saved {
            dict set ends $name $range
        }
        return 0
    }

    # Limit of swaps, the port registers' cells, the port window, the cap on
    # all registers, and how far a memory may come before the latest
    # register, in ps.
    proc run {limit port_registers port_window cap skew} {
        variable port_pins {}
        variable window [list {*}$port_window $cap]
        variable drivers {}
        variable parents {}
        variable below {}
        variable ends {}
        variable swaps {}
        variable tried {}
        variable memories {}
        set block [ord::get_db_block]

        # SINKS BY DRIVER
        set queue [list [[$block findBTerm clk] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set driver_name [expr {$driver eq "" ? "" : [$driver getName]}]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set cell [$master getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match ICG* $cell] && $pin eq "CLK"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                    dict set parents [$inst getName] $driver_name
                } elseif {[regexp {^(BUF|INV)} $cell] && $pin eq "A"} {
                    lappend queue [[$inst findITerm Y] getNet]
                    dict set parents [$inst getName] $driver_name
                } elseif {[$master isBlock] || [$master isSequential]} {
                    if {$driver_name eq ""} {
                        error "Clock balance: [$inst getName] hangs on the clock port without a driver"
                    }
                    set sink "[string map {\\ {}} [$inst getName]]/$pin"
                    if {[$master isBlock]} {
                        dict set memories $driver_name $sink
                    } else {
                        dict lappend drivers $driver_name $sink
                        if {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
                            dict lappend port_pins $driver_name $sink
                        }
                    }
                }
            }
        }
        dict for {name pins} $drivers {
            set cell $name
            while {$cell ne ""} {
                dict lappend below $cell $name
                set cell [dict get $parents $cell]
            }
            measure $name
        }
        set held {}
        dict for {name pin} $memories {
            set cell $name
            while {$cell ne ""} {
                dict set held $cell 1
                set cell [dict get $parents $cell]
            }
        }

        # SWAPS
        lassign [spread] low high
        puts [format "Clock balance: before, registers %.1f to %.1f ps, spread %.1f ps" $low $high [expr {$high - $low}]]
        for {set round 0} {$round < $limit} {incr round} {
            set moved 0
            lassign [spread] low high first last
            foreach cell [path_up $last] {
                if {[dict exists $held $cell]} break
                if {[try_swap $cell 1]} {
                    set moved 1
                    break
                }
            }
            lassign [spread] low high first last
            foreach cell [path_up $first] {
                if {[dict exists $held $cell]} break
                if {[try_swap $cell -1]} {
                    set moved 1
                    break
                }
            }
            if {!$moved} break
        }

        # A memory that comes after the latest register gets a faster buffer
        # of its own where that keeps it after the earliest one, which also
        # adds to its inputs' hold slack.
        lassign [spread] low high
        dict for {name pin} $memories {
            set inst [$block findInst $name]
            while {[arrival $pin] > $high} {
                set master [flavor_step $inst 1]
                if {$master eq ""} break
                set old [$inst getMaster]
                $inst swapMaster $master
                if {[arrival $pin] < $low} {
                    $inst swapMaster $old
                    break
                }
                lappend swaps [list $name [$old getName] [$master getName]]
            }
        }

        # A memory that comes more than the skew aim before the latest
        # register gets a slower buffer of its own, while it stays before the
        # latest register.
        dict for {name pin} $memories {
            set inst [$block findInst $name]
            while {$high - [arrival $pin] > $skew} {
                set master [flavor_step $inst -1]
                if {$master eq ""} break
                set old [$inst getMaster]
                $inst swapMaster $master
                if {[arrival $pin] > $high} {
                    $inst swapMaster $old
                    break
                }
                lappend swaps [list $name [$old getName] [$master getName]]
            }
        }

        # Every driver again, since a swap also changes the load on the net
        # above it.
        dict for {name pins} $drivers {
            measure $name
        }
        lassign [spread] low high first last
        puts [format "Clock balance: after %d swaps, registers %.1f to %.1f ps, spread %.1f ps; earliest under %s, latest under %s" \
            [llength $swaps] $low $high [expr {$high - $low}] $first $last]
        set times [lmap pin [dict values $memories] { arrival $pin }]
        if {[llength $times]} {
            puts [format "Clock balance: memories %.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        foreach swap $swaps {
            puts "Clock balance: [join $swap { }]"
        }
    }
}

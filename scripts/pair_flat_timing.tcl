# SETTINGS
set session $::env(SESSION)
set corner $::env(CORNER)
set side [dict get {setup max hold min} $::env(CHECK)]
set instances {u_west u_east}
set worst_reports 3

if {$session ni {model flat}} {
    error "SESSION must be model or flat, not $session"
}

# ANNOTATION
# A driver without parasitics is allowed only where its net is constant or
# drives nothing; any other would be timed without wires.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        error "Cannot read the parasitic annotation report"
    }
    set found {}
    set listing 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
            set listing 1
            continue
        }
        set name [string trim $line]
        if {$listing && $name ne ""} {
            lappend found [list $kind $name]
        }
    }
    return $found
}

proc needs_parasitics {name} {
    # A port's net carries the port's name.
    set net ""
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        # An output left open, such as an adder's unused carry, drives nothing.
        if {$net in {"" NULL}} {
            return 0
        }
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        error "The driver $name has no net"
    }
    set pin [sta::find_pin $name]
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_hierarchical] && $other ne $pin} {
            incr loads
        }
    }
    $pins finish
    expr {$loads && [sta::pin_sim_logic_value $pin] ni {0 1}}
}

set unannotated {}
set idle_drivers 0
proc count_drivers {label} {
    foreach driver [unannotated_drivers] {
        lassign $driver kind name
        if {[needs_parasitics $name]} {
            lappend ::unannotated "$label$name ($kind)"
        } else {
            incr ::idle_drivers
        }
    }
}

# LIBRARIES
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}

# BLOCK ALONE
# The timer counts a driver as annotated once any piece of its net has
# parasitics, so in the pair a net missing from one copy's SPEF would pass
# unseen. The block's SPEF is therefore checked on the block alone first.
proc leaf_cells {} {
    set count 0
    foreach inst [get_cells -hierarchical *] {
        if {[$inst is_leaf]} {
            incr count
        }
    }
    return $count
}

if {$session eq "flat"} {
    read_verilog $::env(BLOCK_NETLIST)
    link_design glasgow_qe
    set block_cells [leaf_cells]
    read_spef $::env(BLOCK_SPEF)
    count_drivers "block: "
}

# DESIGN
# The model session links each instance to the block's Liberty model of this
# corner; the flat one links it to the block's final netlist, read again
# because linking the block alone used up its modules.
if {$session eq "model"} {
    read_liberty $::env(BLOCK_MODEL)
} else {
    read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(PAIR_NETLIST)
link_design qe_pair
set_cmd_units -time ps -capacitance fF

set top [sta::top_instance]
foreach name $instances {
    set inst [get_cells $name]
    if {$session eq "model"} {
        set cell [$inst liberty_cell]
        if {$cell eq "NULL" || ![string match glasgow_qe_* [[$cell liberty_library] name]]} {
            error "$name is not linked to the block's timing model"
        }
    } elseif {[$inst is_leaf]} {
        error "$name is a leaf cell, not the block's netlist"
    } elseif {[llength [get_cells -quiet $name/*]] == 0} {
        error "$name holds no cells of the block's netlist"
    }
}

# Every leaf cell needs its library, or its paths go untimed.
set leaf_cells 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    incr leaf_cells
    if {[$inst liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $inst]
    }
}
if {[llength $unlinked]} {
    error "[llength $unlinked] cells have no library, such as [lrange $unlinked 0 4]"
}
if {$session eq "flat" && $leaf_cells < 2 * $block_cells} {
    error "The pair has $leaf_cells leaf cells, fewer than two copies of the block's $block_cells"
}
puts "session $session, corner $corner, $::env(CHECK), $leaf_cells leaf cells"

# PARASITICS
# The pair's own SPEF holds the strip's routed nets. In the flat session each
# copy of the block takes the block's SPEF under its instance name, and the
# timer joins the pieces of a net across the instances' pins.
read_spef $::env(PAIR_SPEF)
if {$session eq "flat"} {
    foreach name $instances {
        read_spef -path $name $::env(BLOCK_SPEF)
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Port budgets count from the register that the SDC's helper takes as the
# mean clock arrival, which differs between the sessions.
set reference "clock port"
if {[info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0} {
    set reference [get_full_name [lindex $::outside [expr {$at + 1}]]]
}
puts "port budgets from $reference"

# CLOCK PIN TRANSITION
# The block's views take the transition at its clock pin as the tap gives it,
# read here on the model, where the pin's load is the model's.
if {$session eq "model"} {
    foreach name $instances {
        set pin [get_pins $name/clk]
        set late [get_property $pin slew_max_rise]
        set early [get_property $pin slew_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "No transition at $name/clk"
        }
        puts [format "clock pin transition %s/clk: early %.1f ps, late %.1f ps" $name $early $late]
    }
}

# The pair's drivers are judged once the SDC has set its constants.
count_drivers ""
puts "drivers without parasitics: $idle_drivers constant or unloaded, [llength $unannotated] others"

# BOUNDARY PINS
# A boundary pin is a pin of either instance, of a cell at the pair's level or
# a port. In the flat session an instance's pins are hierarchical.
proc top_level {pin} {
    set inst [$pin instance]
    expr {$inst eq $::top || [$inst parent] eq $::top}
}

# Each slack is that of the worst path through the pin, or to the port. In the
# flat session the timer's own slack at a pin was seen to be better than that
# of the worst path through it, so it is not used.
proc path_to {pin} {
    if {[$pin instance] eq $::top} {
        return [list -to $pin]
    }
    list -through $pin
}

proc path_slack {pin} {
    set found [find_timing_paths {*}[path_to $pin] -path_delay $::side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} {
        return untimed
    }
    format %.2f [get_property [lindex $found 0] slack]
}

proc net_pins {pin} {
    set found {}
    set pins [[get_nets -of_objects $pin] connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[top_level $other]} {
            lappend found $other
        }
    }
    $pins finish
    return $found
}

# A leaf pin of the net tells whether it is a clock or a constant.
proc net_state {pin} {
    set pins [[get_nets -of_objects $pin] connected_pin_iterator]
    set state data
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_hierarchical]} continue
        if {[sta::is_clock $other]} {
            set state clock
        } elseif {[sta::pin_sim_logic_value $other] in {0 1}} {
            set state "constant [sta::pin_sim_logic_value $other]"
        }
        break
    }
    $pins finish
    return $state
}

# PATHS
set paths {}
set excluded {}
set probes {}
foreach name $instances {
    foreach pin [get_pins $name/*] {
        set to [get_full_name $pin]
        set direction [get_property $pin direction]
        set state [net_state $pin]
        foreach other [net_pins $pin] {
            if {$other eq $pin} continue
            set other_name [get_full_name $other]
            set other_instance [$other instance]
            set other_drives [expr {([get_property $other direction] eq "input") == ($other_instance eq $top)}]
            if {$direction eq "input" && !$other_drives} continue
            if {$direction eq "output" && $other_drives} {
                error "$to and $other_name both drive one net"
            }

            # Input of the instance: the driver is a port, a cell of the pair
            # or the other instance.
            if {$direction eq "input"} {
                if {$other_instance eq $top} {
                    set category input
                } elseif {[get_full_name $other_instance] in $instances} {
                    set category seam
                } else {
                    set category tap
                }
                set key [list $category $other_name $to]
                set probe $pin
            } elseif {$other_instance eq $top} {
                set key [list output $to $other_name]
                set probe $other
            } elseif {[get_full_name $other_instance] ni $instances} {
                set key [list tap $to $other_name]
                set probe $other
            } else {
                continue
            }

            if {$state ne "data"} {
                lappend excluded [list {*}$key $state]
                continue
            }
            set slack [path_slack $probe]
            lappend paths [list {*}$key $slack]
            lappend probes [list $slack $probe]
        }
    }
}
if {![llength $paths]} {
    error "No boundary path found"
}

# RESULTS
set out [open $::env(OUT) w]
puts $out "session\t$session\t$corner\t$::env(CHECK)"
puts $out "reference\t$reference"
puts $out "cells\t$leaf_cells"
puts $out "idle_drivers\t$idle_drivers"
foreach name $unannotated {
    puts $out "unannotated\t$name"
}
foreach path $paths {
    puts $out "path\t[join $path \t]"
}
foreach path $excluded {
    puts $out "excluded\t[join $path \t]"
}
puts $out "end"
close $out
puts "[llength $paths] boundary paths, [llength $excluded] excluded, [llength $unannotated] drivers without parasitics"

# WORST PATHS
set timed [lsearch -all -inline -not -index 0 $probes untimed]
foreach probe [lrange [lsort -real -index 0 $timed] 0 [expr {$worst_reports - 1}]] {
    report_checks {*}[path_to [lindex $probe 1]] -path_delay $side -format full_clock_expanded \
        -fields {slew cap} -digits 2
}

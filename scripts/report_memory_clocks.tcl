# Clock arrivals and slacks at each memory against the registers that drive
# its inputs, at one corner in the functional mode, with the clock tree's
# cells and the cell area. Hold slack without hold buffers is the reported
# slack less the delay of the hold buffers on the worst path to the pin, and
# keeps their wires.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set margin $::env(HOLD_MARGIN)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "ESTIMATED from placement"
}
puts "corner $::env(CORNER), [file tail $::env(DATABASE)], parasitics $parasitics"

proc value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "Memory clocks: [get_full_name $pin] has no $property"
    }
    return $value
}

# Slack of the worst path and the delay of the hold buffers on it
proc worst {kind args} {
    set ends [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set hold_delay 0
    set previous {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [get_full_name [get_cells -of_objects $pin]]
        set arrival [get_property $point arrival]
        if {[string match hold* $cell] && [lindex $previous 0] eq $cell} {
            set hold_delay [expr {$hold_delay + $arrival - [lindex $previous 1]}]
        }
        set previous [list $cell $arrival]
    }
    return [list [get_property $end slack] $hold_delay]
}

proc driving_registers {iterm} {
    set registers {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                lappend nets [[$inst findITerm A] getNet]
            } elseif {[$master isSequential]} {
                lappend registers [string map {\\ {}} [$inst getName]]
            }
        }
    }
    return $registers
}

# MEMORIES
puts [format "%-34s %7s %7s %9s %9s %7s %7s %8s %6s" memory clock clock registers registers gap hold no-buf short]
puts [format "%-34s %7s %7s %9s %9s %7s %7s %8s %6s" "" early late "early min" "early max" "" "" worst pins]
set gaps {}
set worst_hold 1e9
set worst_bare 1e9
set failing 0
set short 0
set pin_count 0
set setups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set clock_pin [get_pins $name/clk]
    set clock_early [value $clock_pin arrival_min_rise]
    set clock_late [value $clock_pin arrival_max_rise]

    set register_arrivals {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "clk"} continue
        lappend inputs [get_pins $name/[string map {\\ {}} $pin_name]]
        foreach register [driving_registers $iterm] {
            lappend register_arrivals [value [get_pins $register/CLK] arrival_min_rise]
        }
    }
    set register_low [tcl::mathfunc::min {*}$register_arrivals]
    set register_high [tcl::mathfunc::max {*}$register_arrivals]

    set hold 1e9
    set bare 1e9
    set memory_short 0
    foreach pin $inputs {
        incr pin_count
        lassign [worst min -to $pin] slack hold_delay
        if {$slack eq ""} {
            error "Memory clocks: no hold path to [get_full_name $pin]"
        }
        set without [expr {$slack - $hold_delay}]
        set hold [expr {min($hold, $slack)}]
        set bare [expr {min($bare, $without)}]
        if {$without < 0} {
            incr failing
        }
        if {$without < $margin} {
            incr memory_short
        }
    }
    incr short $memory_short
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_bare [expr {min($worst_bare, $bare)}]
    lappend gaps [expr {$register_low - $clock_late}]
    lassign [worst max -to $inputs] setup_in
    lassign [worst max -through [get_pins $name/rd_out*]] setup_read
    lappend setups [list $name $setup_in $setup_read]
    puts [format "%-34s %7.1f %7.1f %9.1f %9.1f %7.1f %7.1f %8.1f %6d" $name $clock_early $clock_late \
        $register_low $register_high [expr {$register_low - $clock_late}] $hold $bare $memory_short]
}

puts ""
puts [format "%-34s %12s %12s" memory "input setup" "read setup"]
foreach row $setups {
    lassign $row name setup_in setup_read
    puts [format "%-34s %12.1f %12.1f" $name $setup_in $setup_read]
}
puts ""
puts [format "gap from the memory clock (late) to its earliest register (early): %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
puts [format "memory input hold: worst %.1f ps, worst without hold buffers %.1f ps" $worst_hold $worst_bare]
puts [format "memory input pins without hold buffers: %d of %d below 0 ps, %d below the %s ps repair margin" \
    $failing $pin_count $short $margin]
puts [format "memory setup: inputs at least %.1f ps, read path at least %.1f ps" \
    [tcl::mathfunc::min {*}[lmap row $setups { lindex $row 1 }]] [tcl::mathfunc::min {*}[lmap row $setups { lindex $row 2 }]]]

# CLOCK TREE CELLS
# Buffers and inverters from the clock port to the sinks, through the clock
# gates, which are counted apart.
set buffers 0
set buffer_area 0
set gates 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            incr buffers
            set buffer_area [expr {$buffer_area + [$master getWidth] * [$master getHeight] / 1e6}]
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr gates
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
}
puts [format "clock tree: %d buffers and inverters (%.1f um2), %d clock gates" $buffers $buffer_area $gates]

# CELL AREA
# Standard cells without fill, decap and tap cells, and without the memories
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cell area %.1f um2" $cell_area]

# SETTINGS
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

set failures 0
if {$::env(STAGE) ni {floorplan placed final}} {
    puts "FAIL: STAGE is floorplan, placed or final, not $::env(STAGE)"
    exit 1
}
# A miss that signoff/pending lists under the check's key is reported and
# left open; any other fails.
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s} $line -> key]} { lappend pending $key }
    }
    close $file
}
proc check {condition message {key ""}} {
    global failures pending
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $message"
    } elseif {$key ne "" && $key in $pending} {
        puts "open: $message (pending row $key)"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

# DESIGN
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_folder/fakeram_256x64.lef
read_lef $lef_folder/fakeram7_64x256.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ROUTING LAYERS
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    check {[dict exists $settings $name] && [lsearch $layer_order [dict get $settings $name]] >= 0 && [lsearch $layer_order [dict get $settings $name]] <= 6} \
        "setting $name is M7 or below"
}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[lsearch $layer_order [[$wire getTechLayer] getName]] > 6} {
                incr high_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > 6} {
                incr high_shapes
            }
        }
    }
}
check {$high_shapes == 0} "no supply wire or pin above M7 ($high_shapes found)"

# OUTLINE
set aspect [expr {double([$core dy]) / [$core dx]}]
check {abs($aspect - 1.25) < 0.02} [format "core aspect %.3f, target 1.25" $aspect]

# Abutted copies keep every vertical track and site only if the die's width is
# a whole number of 1.728 um (site 54 nm, M1 and M3 36 nm, M5 48 nm, M7 64 nm).
set die_width [$die dx]
set track_period [expr {round(1.728 * $dbu)}]
check {$die_width % $track_period == 0} [format "die width %.3f um, a multiple of 1.728 um" [microns $die_width]]

# The outline is sized from the synthesized netlist, before the scan swap, so
# scan flops count at their functional twin's size here.
if {$::env(STAGE) eq "floorplan"} {
    set db [ord::get_db]
    set area 0.0
    set scan_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
        set scan_area [expr {$scan_area + double([$master getWidth]) * [$master getHeight]}]
        if {[regexp {^SDFHx(\d)_(.*)$} [$master getName] -> drive suffix]} {
            set master [$db findMaster DFFHQNx${drive}_$suffix]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {[$core dx] * double([$core dy])}]
    set utilization [expr {100.0 * $area / $core_area}]
    check {abs($utilization - 62) <= 2} \
        [format "utilization %.1f%% as synthesized (%.1f%% with scan flops), target 62" \
            $utilization [expr {100.0 * $scan_area / $core_area}]] utilization
}

# Buffers and repair have grown the final layout, so its core is held to the
# synthesized netlist's cells instead.
if {$::env(STAGE) eq "final"} {
    set db [ord::get_db]
    set area 0.0
    set cells 0
    set unknown {}
    set netlist [open $::env(SYNTH)]
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> name]} continue
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            if {$name ne "module"} {
                dict set unknown $name 1
            }
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
    }
    close $netlist
    check {$cells > 0 && [dict size $unknown] == 0} "$cells cells read from the synthesized netlist (unknown: [lrange [dict keys $unknown] 0 4])"

    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {[$core dx] * double([$core dy])}]
    set utilization [expr {100.0 * $area / $core_area}]
    check {abs($utilization - 62) <= 2} \
        [format "utilization %.1f%% as synthesized (%.1f%% with the final cells, no fill or taps), target 62" \
            $utilization [expr {100.0 * $placed_area / $core_area}]] utilization
}

# MACROS
# Each column: its instance pattern and the edge its pins face.
set columns {
    {g_half\[0\]\.g_word\[\d+\]\.u_coef} east
    {g_half\[1\]\.g_word\[\d+\]\.u_coef} east
    {g_state\[\d+\]\.u_state} west
    {g_ring\[\d+\]\.u_ring} west
}
set blockages [$block getBlockages]
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
set column_x {}
foreach {pattern facing} $columns {
    set found 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp "^$pattern" $name]} continue
        incr found
        set box [$inst getBBox]
        check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
            "$name inside the core"
        check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"

        # Pins face the side where their shapes lie.
        set pin_x 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set side [expr {$pin_x / $pins > $centre ? "east" : "west"}]
        check {$side eq $facing} "$name pins face $side ([$inst getOrient]), planned $facing"

        set want [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
            [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
        set kept 0
        foreach blockage $blockages {
            set keep_out [$blockage getBBox]
            if {![$blockage isSoft] && [$keep_out xMin] <= [lindex $want 0] && [$keep_out yMin] <= [lindex $want 1] \
                    && [$keep_out xMax] >= [lindex $want 2] && [$keep_out yMax] >= [lindex $want 3]} {
                set kept 1
            }
        }
        check {$kept} "$name has a keep-out over its halo"
        dict lappend column_x $pattern [$box xMin]
    }
    check {$found == 4} "$found macros match $pattern, planned 4"
}
set soft 0
foreach blockage $blockages {
    if {[$blockage isSoft]} {
        incr soft
    }
}
check {$soft > 0} "$soft soft blockages over channels"
set order [lmap {pattern facing} $columns { tcl::mathfunc::min {*}[dict get $column_x $pattern] }]
check {[lsort -integer $order] eq $order} "macro columns run coefficient, coefficient, state, ring from west to east"

# PINS
proc pin_box {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set west_pins {}
foreach chain {cmd res} {
    lappend west_pins ${chain}_in_valid ${chain}_in_credit
    for {set i 0} {$i < 16} {incr i} {
        lappend west_pins "${chain}_in_header\[$i\]"
    }
    for {set i 0} {$i < 256} {incr i} {
        lappend west_pins "${chain}_in_payload\[$i\]"
    }
}
for {set i 0} {$i < 8} {incr i} {
    lappend west_pins "scan_in\[$i\]"
}

set layer_count {M4 0 M6 0}
set y_low [$die yMax]
set y_high [$die yMin]
set misplaced {}
foreach name $west_pins {
    set twin [string map {_in_ _out_ scan_in scan_out} $name]
    set west [pin_box $name]
    set east [pin_box $twin]
    if {$west eq {} || $east eq {}} {
        lappend misplaced "$name or $twin unplaced"
        continue
    }
    lassign $west layer x_min y_min x_max y_max
    lassign $east twin_layer twin_x_min twin_y_min twin_x_max twin_y_max
    if {$layer ni {M4 M6}} {
        lappend misplaced "$name on $layer"
        continue
    }
    if {$x_min != [$die xMin]} {
        lappend misplaced "$name off the west edge"
    }
    if {$twin_x_max != [$die xMax]} {
        lappend misplaced "$twin off the east edge"
    }
    if {$twin_layer ne $layer || $twin_y_min != $y_min || $twin_y_max != $y_max} {
        lappend misplaced "$twin not at $name's layer and y"
    }
    dict incr layer_count $layer
    set y_low [expr {min($y_low, $y_min)}]
    set y_high [expr {max($y_high, $y_max)}]
}
check {[llength $misplaced] == 0} "chain, credit and scan pins on their edges, twins level ([join [lrange $misplaced 0 9] {; }])"
set m4_share [expr {double([dict get $layer_count M4]) / [llength $west_pins]}]
check {abs($m4_share - 0.6) <= 0.05} [format "M4 takes %.2f of the pins, M6 the rest, planned 0.6" $m4_share]
set span [microns [expr {$y_high - $y_low}]]
set centre [microns [expr {($y_high + $y_low) / 2 - ([$core yMin] + [$core yMax]) / 2}]]
check {$span <= 85 && abs($centre) <= 5} [format "pins span %.1f um, centred %.1f um from the band's middle" $span $centre]

foreach name {clk rst scan_en} {
    set box [pin_box $name]
    if {$box eq {}} {
        check 0 "$name placed"
        continue
    }
    lassign $box layer x_min y_min x_max y_max
    set reach [microns [expr {hypot(($x_min + $x_max) / 2.0 - [$die xMin], ($y_min + $y_max) / 2.0 - [$die yMin])}]]
    check {$y_min == [$die yMin] && $reach <= 5} [format "%s on the south edge, %.2f um from the southwest corner" $name $reach]
}

# THRESHOLD VOLTAGES
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
check {$slvt_cells <= 0.32 * $cells} [format "SLVT cells %.1f%% of %d, at most 32%%" [expr {100.0 * $slvt_cells / $cells}] $cells]

# CELLS OFF THE LIST
# No stage may size or insert a cell that the dont-use list names. The list
# bars scan flops and clock gates too, which the design places itself: the
# scan swap turns each synthesized flop into the scan flop of its drive and
# threshold voltage, and the clock gate wrapper instantiates its cell. Those
# two may stand in the layout at their synthesized counts, and physical-only
# cells (fill, taps) are not checked.
set dont_use [split [string trim $::env(DONT_USE_CELLS)]]
check {[llength $dont_use] > 0} "dont-use list read ([llength $dont_use] patterns)"
proc listed {name} {
    global dont_use
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set allowed {}
set netlist [open $::env(SYNTH)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(} $line -> name]} continue
    if {[regexp {^DFFHQNx(\d)_(.*)$} $name -> drive suffix]} {
        dict incr allowed SDFHx${drive}_$suffix
    } elseif {[listed $name]} {
        dict incr allowed $name
    }
}
close $netlist
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [$master isBlock]} continue
    if {[listed [$master getName]]} {
        dict incr placed [$master getName]
    }
}
set off_list {}
dict for {name count} $placed {
    set expected [expr {[dict exists $allowed $name] ? [dict get $allowed $name] : 0}]
    if {$count != $expected} {
        lappend off_list "$name $count (synthesized $expected)"
    }
}
check {[llength $off_list] == 0} \
    "listed cells only where the scan swap and the clock gate wrapper put them ([join [lrange $off_list 0 9] {, }])"

# SCAN CHAINS
if {$::env(STAGE) in {placed final}} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set scan_flops [$inst getName] 0
        }
    }
    # The scan input or flop output reaches the next scan input or the scan
    # output through any tree of buffers or inverters that repair has put on
    # the net. The shift simulation takes care of the polarity.
    proc next_in_chain {net port} {
        set reached {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
                lappend reached port
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                    lappend reached [$iterm getInst]
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && $pin eq "A"} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        return $reached
    }

    set lengths {}
    set broken {}
    for {set i 0} {$i < 8} {incr i} {
        set net [[$block findBTerm "scan_in\[$i\]"] getNet]
        set length 0
        set ended 0
        while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
            set reached [next_in_chain $net "scan_out\[$i\]"]
            if {$reached eq "port"} {
                set ended 1
                break
            }
            if {[llength $reached] != 1} {
                break
            }
            dict incr scan_flops [[lindex $reached 0] getName]
            incr length
            set net [[[lindex $reached 0] findITerm QN] getNet]
        }
        if {!$ended} {
            lappend broken $i
        }
        lappend lengths $length
    }
    set stitched [llength [lmap {name count} $scan_flops { expr {$count == 1 ? 1 : [continue]} }]]
    check {[llength $broken] == 0} "eight chains from scan_in to scan_out (broken: $broken)"
    check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced within one register ($lengths)"
    check {$stitched == [dict size $scan_flops]} "$stitched of [dict size $scan_flops] scan flops in exactly one chain"
}

puts "$failures failures"
exit [expr {$failures > 0}]

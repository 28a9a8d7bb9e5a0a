# PIN PLACEMENT
# Chain inputs and credit outputs leave on the west edge, their twins on the
# east edge at the same y and layer, so that abutted instances meet pin to
# pin. The pins share the chain band's window between M4 and M6, three M4
# pins for every two on M6.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set window_low [expr {[$core yMin] + [$core dy] / 2 - round($::env(PIN_BAND_HEIGHT) * $dbu / 2)}]
set window_high [expr {$window_low + round($::env(PIN_BAND_HEIGHT) * $dbu)}]

# WEST PINS
# The result chain takes the lower half of the band and the command chain the
# upper half, with the scan inputs between them.
set west_pins {}
foreach chain {res cmd} {
    if {$chain eq "cmd"} {
        for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
            lappend west_pins "scan_in\[$i\]"
        }
    }
    lappend west_pins ${chain}_in_valid
    for {set i 0} {$i < 16} {incr i} {
        lappend west_pins "${chain}_in_header\[$i\]"
    }
    for {set i 0} {$i < 256} {incr i} {
        lappend west_pins "${chain}_in_payload\[$i\]"
    }
    lappend west_pins ${chain}_in_credit
}
foreach name $west_pins {
    if {[$block findBTerm $name] eq "NULL"} {
        error "Pin placement: the block has no port $name"
    }
}

# LAYERS
set layer_of {}
set pins_on {M4 {} M6 {}}
set m4_share $::env(PIN_M4_SHARE)
set placed_m4 0
foreach name $west_pins {
    set total [expr {[dict size $layer_of] + 1}]
    if {$placed_m4 < round($total * $m4_share)} {
        set layer M4
        incr placed_m4
    } else {
        set layer M6
    }
    dict set layer_of $name $layer
    dict lappend pins_on $layer $name
}

# TRACKS
# Tracks under the layer's supply straps are left out, so that no pin's wire
# starts beneath a strap.
foreach layer_name {M4 M6} {
    set layer [$tech findLayer $layer_name]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $layer} {
                    lappend straps [list [expr {[$wire yMin] - [$layer getSpacing]}] [expr {[$wire yMax] + [$layer getSpacing]}]]
                }
            }
        }
    }
    set free {}
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $window_low || $y > $window_high} continue
        set covered 0
        foreach strap $straps {
            if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend free $y
        }
    }
    set names [dict get $pins_on $layer_name]
    if {[llength $names] > [llength $free]} {
        error "Pin placement: [llength $names] pins on $layer_name but only [llength $free] free tracks in the band"
    }

    # Spread the layer's pins evenly over its free tracks.
    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth [expr {4 * $width}]
    set step [expr {double([llength $free]) / [llength $names]}]
    set k 0
    foreach name $names {
        set y [lindex $free [expr {int(($k + 0.5) * $step)}]]
        set y_um [expr {$y / double($dbu)}]
        set twin [string map {_in_ _out_ scan_in scan_out} $name]
        place_pin -pin_name $name -layer $layer_name -pin_size [list $depth $width] \
            -location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $y_um]
        place_pin -pin_name $twin -layer $layer_name -pin_size [list $depth $width] \
            -location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $y_um]
        incr k
    }
    puts [format "Pin placement: %s holds %d twin pairs on %d of %d free tracks in the %.1f um band" \
        $layer_name [llength $names] [llength $names] [llength $free] $::env(PIN_BAND_HEIGHT)]
}

# SOUTH PINS
set layer [$tech findLayer M5]
set width [expr {[$layer getWidth] / double($dbu)}]
set depth [expr {4 * $width}]
set reach [expr {round($::env(PIN_CORNER_REACH) * $dbu)}]
set corner_tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x > [$die xMin] + $dbu && $x < [$die xMin] + $reach - $dbu} {
        lappend corner_tracks $x
    }
}
set spacing [expr {[llength $corner_tracks] / 3}]
foreach name {clk rst scan_en} k {0 1 2} {
    set x [lindex $corner_tracks [expr {$k * $spacing}]]
    place_pin -pin_name $name -layer M5 -pin_size [list $width $depth] \
        -location [list [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu) + $depth / 2}]]
}

# Fixed pins stay where they are through the placer's own pin step.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        error "Pin placement: [$bterm getName] has no place"
    }
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            error "Pin placement: [$bterm getName] has no place"
        }
        $bpin setPlacementStatus FIRM
    }
}

# PIN PLACEMENT
# Each outer pin of the pair covers its instance's pin on the same edge, with
# the same layer and shape, so a third block abuts the pair as it would a
# block. clk, rst and scan_en enter on the south edge under their buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cover_pin {inst_name pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set transform [$inst getTransform]
    set bterm [$block findBTerm $pin_name]
    set bpin [odb::dbBPin_create $bterm]
    foreach mpin [[[$inst findITerm $pin_name] getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set box [odb::Rect]
            $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            $transform apply $box
            odb::dbBox_create $bpin [$geometry getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    $bpin setPlacementStatus FIRM
}

set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name in {clk rst scan_en}} continue
    if {[regexp {^(cmd_in_|res_in_|scan_in)} $name]} {
        cover_pin u_west $name
    } elseif {[regexp {^(cmd_out_|res_out_|scan_out)} $name]} {
        cover_pin u_east $name
    } else {
        error "Pin placement: no edge for port $name"
    }
    incr placed
}
puts "Pin placement: $placed pins on the outer edges"

# SOUTH PINS
set layer [[[ord::get_db] getTech] findLayer M5]
set width [expr {[$layer getWidth] / double($dbu)}]
set depth [expr {4 * $width}]
set tracks [[$block findTrackGrid $layer] getGridX]
foreach name {clk rst scan_en} {
    set x [expr {round($tap_x($name) * $dbu)}]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $x) < abs($nearest - $x)} {
            set nearest $track
        }
    }
    place_pin -pin_name $name -layer M5 -pin_size [list $width $depth] \
        -location [list [expr {$nearest / double($dbu)}] [expr {$depth / 2}]]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            error "Pin placement: [$bterm getName] has no place"
        }
        $bpin setPlacementStatus FIRM
    }
}

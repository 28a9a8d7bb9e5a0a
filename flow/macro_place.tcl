# MACRO PLACEMENT
# West to east: two coefficient columns with pins facing east, the lanes and
# the divider, the state column with pins facing west, the merge logic, and
# the quotient ring at the east edge with pins facing west. Each column has
# half its macros below the chain band, flush with the core's bottom edge, and
# half above it, flush with the top edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

proc column_macros {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "^$pattern" [string map {\\ ""} [$inst getName]] -> index]} {
            lappend found [list $index $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc snap {value grid origin rounding} {
    expr {$origin + int([tcl::mathfunc::$rounding [expr {double($value - $origin) / $grid}]]) * $grid}
}

# The memories' pins are M4 stubs at their edge, which the router reaches
# only along a track: a macro moves by whole rows, up or down as given, until
# its clock pin lies on an M4 track.
proc on_track {inst y row_height step} {
    set block [$inst getBlock]
    set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set pin [[[$inst getMaster] findMTerm clk] getBBox]
    set offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
    for {set k 0} {$k < $pitch} {incr k} {
        if {($y + $offset - [lindex $tracks 0]) % $pitch == 0} {
            return $y
        }
        incr y [expr {$step * $row_height}]
    }
    error "Macro placement: no row puts [$inst getName] on the M4 tracks"
}

proc place_column {block macros x orient halo site_width row_height} {
    set core [$block getCoreArea]
    set x [snap $x $site_width [$core xMin] floor]
    set half [expr {([llength $macros] + 1) / 2}]
    set y [$core yMin]
    foreach inst [lrange $macros 0 [expr {$half - 1}]] {
        $inst setOrient $orient
        $inst setLocation $x [on_track $inst [snap $y $row_height [$core yMin] ceil] $row_height 1]
        $inst setPlacementStatus FIRM
        set y [expr {[[$inst getBBox] yMax] + 2 * $halo}]
    }
    set y [$core yMax]
    foreach inst [lreverse [lrange $macros $half end]] {
        set height [[$inst getMaster] getHeight]
        $inst setOrient $orient
        $inst setLocation $x [on_track $inst [snap [expr {$y - $height}] $row_height [$core yMin] floor] $row_height -1]
        $inst setPlacementStatus FIRM
        set y [expr {[[$inst getBBox] yMin] - 2 * $halo}]
    }
}

set coefficient_0 [column_macros $block {g_half\[0\]\.g_word\[(\d+)\]\.u_coef}]
set coefficient_1 [column_macros $block {g_half\[1\]\.g_word\[(\d+)\]\.u_coef}]
set state [column_macros $block {g_state\[(\d+)\]\.u_state}]
set ring [column_macros $block {g_ring\[(\d+)\]\.u_ring}]

# COEFFICIENT COLUMNS
set coefficient_width [[[lindex $coefficient_0 0] getMaster] getWidth]
place_column $block $coefficient_0 [$core xMin] MY $halo $site_width $row_height
place_column $block $coefficient_1 [expr {[$core xMin] + $coefficient_width + 2 * $halo + $channel}] \
    MY $halo $site_width $row_height

# QUOTIENT RING
set ring_width [[[lindex $ring 0] getMaster] getWidth]
set ring_x [expr {[$core xMax] - $ring_width}]
place_column $block $ring [expr {$ring_x - $site_width}] R0 $halo $site_width $row_height

# STATE COLUMN
# The merge logic between the state column and the ring gets the width that
# its synthesized area needs at the placement density.
set merge_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_merge.* [$inst getName]]} {
        set master [$inst getMaster]
        set merge_area [expr {$merge_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set merge_width [expr {max($channel, round($merge_area / ([$core dy] * $::env(PLACE_DENSITY))))}]
set state_width [[[lindex $state 0] getMaster] getWidth]
set state_x [expr {$ring_x - 2 * $halo - $merge_width - 2 * $halo - $state_width}]
place_column $block $state $state_x R0 $halo $site_width $row_height
puts [format "Macro placement: merge region %.2f um wide for %.0f um2" \
    [expr {$merge_width / double($dbu)}] [expr {$merge_area / $dbu / $dbu}]]

# HALOS
foreach inst [concat $coefficient_0 $coefficient_1 $state $ring] {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
    puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# CHANNELS
# The channel between the coefficient columns carries the west column's pins
# and their hold buffers, so the placer keeps logic out of it at first.
set half [expr {([llength $coefficient_0] + 1) / 2}]
set west_x [expr {[[[lindex $coefficient_0 0] getBBox] xMax] + $halo}]
set east_x [expr {[[[lindex $coefficient_1 0] getBBox] xMin] - $halo}]
set lower_top [[[lindex $coefficient_0 [expr {$half - 1}]] getBBox] yMax]
set upper_bottom [[[lindex $coefficient_0 $half] getBBox] yMin]
foreach {y_low y_high} [list [$core yMin] $lower_top $upper_bottom [$core yMax]] {
    set blockage [odb::dbBlockage_create $block $west_x $y_low $east_x $y_high]
    $blockage setSoft
}

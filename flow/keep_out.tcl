# MACRO KEEP-OUT
# Boxes of the macros with their halos, in database units.
proc macro_keep_out {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $boxes
}

# Nearest point to x y outside every box and inside the core, found one box
# at a time. Candidates stand a micron clear of the box, so that a cell
# centred there stays out of it.
proc free_point {x y keep_out core dbu} {
    foreach box $keep_out {
        lassign $box x_low y_low x_high y_high
        if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
        set best ""
        foreach candidate [list [list [expr {$x_low - $dbu}] $y] [list [expr {$x_high + $dbu}] $y] \
                [list $x [expr {$y_low - $dbu}]] [list $x [expr {$y_high + $dbu}]]] {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
        return [free_point [lindex $best 1] [lindex $best 2] $keep_out $core $dbu]
    }
    return [list $x $y]
}

# Distance from each clock gate to the registers behind it, on a layout: the
# gate against the centre of its registers, and the farthest register.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set rows {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[[$load getMaster] isSequential]} {
                lappend registers $load
            }
        }
    }
    if {[llength $registers] == 0} {
        error "Clock gate [$inst getName] drives no register"
    }
    set x 0.0
    set y 0.0
    foreach register $registers {
        lassign [centre $register] rx ry
        set x [expr {$x + $rx}]
        set y [expr {$y + $ry}]
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    lassign [centre $inst] gx gy
    set distance [expr {(abs($gx - $x) + abs($gy - $y)) / $dbu}]
    set farthest 0.0
    foreach register $registers {
        lassign [centre $register] rx ry
        set farthest [expr {max($farthest, (abs($gx - $rx) + abs($gy - $ry)) / $dbu)}]
    }
    lappend rows [list $distance $farthest [llength $registers] [$inst getName]]
}

set rows [lsort -real -index 0 $rows]
set count [llength $rows]
if {$count == 0} {
    error "The layout has no clock gate"
}
set median [lindex $rows [expr {$count / 2}] 0]
puts [format "clock gates %d, gate to the centre of its registers: median %.1f um, largest %.1f um" \
    $count $median [lindex $rows end 0]]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
    lassign $row distance farthest registers name
    puts [format "  %-60s %5d registers, centre %.1f um, farthest %.1f um" $name $registers $distance $farthest]
}
